// ----------------------------------------------------------------------------
// scan_shift_tb.v  Shift test of the partition's scan chains
// ----------------------------------------------------------------------------
`timescale 1ns/10ps
module scan_shift_tb;

    localparam CHAINS    = 6;
    localparam MAX_BITS  = 16384;
    localparam PERIOD    = 10.0;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // Length and inversions of each chain come from the database trace as
    // plusargs (+length0=... +inversions0=...); a length below 0 marks a
    // chain that the trace could not follow. +chains=MASK picks the chains
    // to shift, and the clocks of the others stay low.
    reg [CHAINS-1:0] selected;
    integer length     [0:CHAINS-1];
    integer inversions [0:CHAINS-1];
    integer extra;
    integer cycles;
    integer index;
    integer value;
    reg [8*16-1:0] arg_name;

    initial begin
        if (!$value$plusargs("extra=%d", extra)) begin
            extra = 512;
        end
        if (!$value$plusargs("chains=%b", selected)) begin
            selected = {CHAINS{1'b1}};
        end
        cycles = 0;
        for (index = 0; index < CHAINS; index = index + 1) if (selected[index]) begin
            $sformat(arg_name, "length%0d=%%d", index);
            if (!$value$plusargs(arg_name, value)) begin
                $display("ERROR: no +length%0d", index);
                $finish;
            end
            length[index] = value;
            $sformat(arg_name, "inversions%0d=%%d", index);
            if (!$value$plusargs(arg_name, value)) begin
                $display("ERROR: no +inversions%0d", index);
                $finish;
            end
            inversions[index] = value;
            if (length[index] + extra > cycles) begin
                cycles = length[index] + extra;
            end
        end
        if (cycles > MAX_BITS) begin
            $display("ERROR: %0d shift cycles exceed the bench's %0d", cycles, MAX_BITS);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Every clock runs at 10 ns, each 0.7 ns after the one before. A stage on
    // another chain's clock then never shifts (that clock is off in this run)
    // or takes its bit in the wrong cycle, so a chain that mixes clocks fails
    // here although zero-delay cells would shift it.
    reg [CHAINS-1:0] clock = {CHAINS{1'b0}};

    genvar chain;
    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_clock
            initial begin
                #(1.0 + 0.7 * chain);
                while (selected[chain]) begin
                    clock[chain] = 1'b1;
                    #(PERIOD / 2.0);
                    clock[chain] = 1'b0;
                    #(PERIOD / 2.0);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partition in shift mode
    // ------------------------------------------------------------------------
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    shuf_port dut (
        .core_clk        (clock[0]),
        .tx_clk          (clock[1]),
        .rx_clk0         (clock[2]),
        .rx_clk1         (clock[3]),
        .rx_clk2         (clock[4]),
        .rx_clk3         (clock[5]),
        .core_rst_n      (1'b1),
        .rx_rst_n        (1'b1),
        .tx_rst_n        (1'b1),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .rx_data0        (32'd0),
        .rx_data1        (32'd0),
        .rx_data2        (32'd0),
        .rx_data3        (32'd0),
        .rx_valid0       (1'b0),
        .rx_valid1       (1'b0),
        .rx_valid2       (1'b0),
        .rx_valid3       (1'b0),
        .txq_data        (128'd0),
        .txq_valid       (1'b0),
        .rxq_release     (1'b0),
        .rxq_free        (9'd0),
        .cfg_link_enable (1'b0),
        .cfg_error_clear (1'b0),
        .tx_data0        (),
        .tx_data1        (),
        .tx_data2        (),
        .tx_data3        (),
        .txq_ready       (),
        .rxq_data        (),
        .rxq_valid       (),
        .rxq_commit      (),
        .rxq_abort       (),
        .stat_link_up    (),
        .stat_aligned    (),
        .stat_error      (),
        .stat_crc_error  ()
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each falling edge records scan_out and presents the next pattern bit,
    // which the next rising edge takes into the chain. The bit presented at
    // falling edge k is expected at falling edge k + length.
    reg                pattern  [0:CHAINS*MAX_BITS-1];
    reg                observed [0:CHAINS*MAX_BITS-1];
    integer            shifted  [0:CHAINS-1];
    reg [CHAINS-1:0]   done = {CHAINS{1'b0}};

    initial begin
        #0.1;
        done = ~selected;
    end

    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_shift
            reg [30:0] lfsr;

            initial begin
                lfsr = 31'h1234567 + 31'h0badcafe * chain;
                shifted[chain] = 0;
            end

            always @(negedge clock[chain]) begin
                if (shifted[chain] < cycles) begin
                    observed[chain * MAX_BITS + shifted[chain]] = scan_out[chain];
                    pattern[chain * MAX_BITS + shifted[chain]] = lfsr[30];
                    scan_in[chain] = lfsr[30];
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                    shifted[chain] = shifted[chain] + 1;
                end else begin
                    done[chain] = 1'b1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------
    integer failures;
    integer wrong;
    integer position;
    integer delay;
    integer found;
    integer polarity;
    integer match;
    reg     expected;

    initial begin
        failures = 0;
        #0.2;
        wait (&done);
        for (index = 0; index < CHAINS; index = index + 1) if (selected[index]) begin
            wrong = 0;
            if (length[index] < 0) begin
                wrong = cycles;
            end else begin
                for (position = length[index]; position < cycles; position = position + 1) begin
                    expected = pattern[index * MAX_BITS + position - length[index]] ^ (inversions[index] % 2);
                    if (observed[index * MAX_BITS + position] !== expected) begin
                        wrong = wrong + 1;
                    end
                end
            end

            if (wrong == 0) begin
                $display("chain %0d  length %0d  inversions %0d  shifted %0d bits  PASS",
                         index, length[index], inversions[index], cycles - length[index]);
            end else begin
                failures = failures + 1;

                // The delay and polarity at which the chain does shift, if any
                found = -1;
                for (delay = 1; delay < cycles - 64 && found < 0; delay = delay + 1) begin
                    for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
                        match = 1;
                        for (position = delay; position < cycles && match; position = position + 1) begin
                            if (observed[index * MAX_BITS + position] !== (pattern[index * MAX_BITS + position - delay] ^ polarity)) begin
                                match = 0;
                            end
                        end
                        if (match) begin
                            found = delay;
                            $display("chain %0d  length %0d  inversions %0d  %0d of %0d bits wrong, shifts as %0d stages with %0s output  FAIL",
                                     index, length[index], inversions[index], wrong, cycles - length[index],
                                     delay, polarity ? "inverted" : "true");
                        end
                    end
                end
                if (found < 0) begin
                    $display("chain %0d  length %0d  inversions %0d  %0d of %0d bits wrong, no shift found  FAIL",
                             index, length[index], inversions[index], wrong, cycles - (length[index] < 0 ? 0 : length[index]));
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS: chains %b, %0d shift cycles", selected, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of chains %b", failures, selected);
        end
        $finish;
    end

endmodule
