// ----------------------------------------------------------------------------
// scan_shift_tb.v  Shift test of the scan chains
// ----------------------------------------------------------------------------
`timescale 1ns/10ps
module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam CHAINS    = 51;
    localparam CLOCKS    = 42;
    localparam MAX_BITS  = 32768;
    localparam HOLD      = 1;
`else
    localparam CHAINS    = 6;
    localparam CLOCKS    = 6;
    localparam MAX_BITS  = 16384;
    localparam HOLD      = 0;
`endif
    localparam PERIOD    = 10.0;

    // ------------------------------------------------------------------------
    // Chain clocks
    // ------------------------------------------------------------------------
    // Chain i of the partition runs on clock i. At the top, clock 0 is
    // core_clk, 1 is ring_clk, and 2 + 5p to 6 + 5p are tx_clk and rx_clk0 to
    // rx_clk3 of port p. Chains 6p to 6p + 5 pass through port p in the
    // partition's order, 48 and 49 are the top's core_clk chains and 50 is its
    // ring_clk chain.
    function integer clock_of(input integer chain);
        begin
`ifdef TOP_LEVEL
            if (chain == 50) begin
                clock_of = 1;
            end else if (chain >= 48 || chain % 6 == 0) begin
                clock_of = 0;
            end else begin
                clock_of = 1 + 5 * (chain / 6) + chain % 6;
            end
`else
            clock_of = chain;
`endif
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    // Length and inversions of each chain come from the database trace as
    // plusargs (+length0=... +inversions0=...); a length below 0 marks a
    // chain that the trace could not follow. +chains=MASK picks the chains
    // to shift, and the clocks of the others stay low.
    reg [CHAINS-1:0] selected;
    reg [CLOCKS-1:0] enabled;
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
        enabled = {CLOCKS{1'b0}};
        for (index = 0; index < CHAINS; index = index + 1) if (selected[index]) begin
            enabled[clock_of(index)] = 1'b1;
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
    reg [CLOCKS-1:0] clock = {CLOCKS{1'b0}};

    genvar source;
    generate
        for (source = 0; source < CLOCKS; source = source + 1) begin : g_clock
            initial begin
                #(1.0 + 0.7 * source);
                while (enabled[source]) begin
                    clock[source] = 1'b1;
                    #(PERIOD / 2.0);
                    clock[source] = 1'b0;
                    #(PERIOD / 2.0);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------------
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
`define PORT_PINS(n) \
        .p``n``_rx_clk0    (clock[3 + 5 * n]), \
        .p``n``_rx_clk1    (clock[4 + 5 * n]), \
        .p``n``_rx_clk2    (clock[5 + 5 * n]), \
        .p``n``_rx_clk3    (clock[6 + 5 * n]), \
        .p``n``_tx_clk     (clock[2 + 5 * n]), \
        .p``n``_rx_rst_n   (1'b1), \
        .p``n``_tx_rst_n   (1'b1), \
        .p``n``_rx_data0   (32'd0), \
        .p``n``_rx_data1   (32'd0), \
        .p``n``_rx_data2   (32'd0), \
        .p``n``_rx_data3   (32'd0), \
        .p``n``_rx_valid0  (1'b0), \
        .p``n``_rx_valid1  (1'b0), \
        .p``n``_rx_valid2  (1'b0), \
        .p``n``_rx_valid3  (1'b0), \
        .p``n``_tx_data0   (), \
        .p``n``_tx_data1   (), \
        .p``n``_tx_data2   (), \
        .p``n``_tx_data3   (),

    shuf dut (
        `PORT_PINS(0)
        `PORT_PINS(1)
        `PORT_PINS(2)
        `PORT_PINS(3)
        `PORT_PINS(4)
        `PORT_PINS(5)
        `PORT_PINS(6)
        `PORT_PINS(7)
        .core_clk          (clock[0]),
        .ring_clk          (clock[1]),
        .core_rst_n        (1'b1),
        .ring_rst_n        (1'b1),
        .scan_en           (1'b1),
        .scan_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .s_row_tdata       (128'd0),
        .s_row_tvalid      (1'b0),
        .s_row_tlast       (1'b0),
        .m_distinct_tready (1'b0),
        .m_spill_tready    (1'b0),
        .ring_in           (8'd0),
        .s_row_tready      (),
        .m_distinct_tdata  (),
        .m_distinct_tvalid (),
        .m_distinct_tlast  (),
        .m_spill_tdata     (),
        .m_spill_tvalid    (),
        .m_spill_tlast     (),
        .ring_out          ()
    );
`else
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
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each falling edge records scan_out and presents the next pattern bit,
    // which the next rising edge takes into the chain. The bit presented at
    // falling edge k is expected at falling edge k + length.
    //
    // At the top scan_in holds low after the first extra bits. The longest
    // chain of a run shows no later bit at scan_out, and holding the input
    // keeps some 60,000 flops from toggling for the rest of the run.
    reg                pattern  [0:CHAINS*MAX_BITS-1];
    reg                observed [0:CHAINS*MAX_BITS-1];
    integer            shifted  [0:CHAINS-1];
    reg [CHAINS-1:0]   done = {CHAINS{1'b0}};

    initial begin
        #0.1;
        done = ~selected;
    end

    genvar chain;
    generate
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_shift
            localparam CLOCK = clock_of(chain);
            reg [30:0] lfsr;

            initial begin
                lfsr = 31'h1234567 + 31'h0badcafe * chain;
                shifted[chain] = 0;
            end

            always @(negedge clock[CLOCK]) begin
                if (shifted[chain] < cycles) begin
                    observed[chain * MAX_BITS + shifted[chain]] = scan_out[chain];
                    if (HOLD && shifted[chain] >= extra) begin
                        scan_in[chain] = 1'b0;
                    end else begin
                        scan_in[chain] = lfsr[30];
                    end
                    pattern[chain * MAX_BITS + shifted[chain]] = scan_in[chain];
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
