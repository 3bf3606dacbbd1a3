// ----------------------------------------------------------------------------
// shuf_xcheck_tb.v  Four-state check of outputs through and after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1fs

module shuf_xcheck_tb;

    // ------------------------------------------------------------------------
    // Clocks, reset lengths and check window (ns)
    // ------------------------------------------------------------------------
    localparam real CORE_PERIOD = 1.0;
    localparam real LANE_PERIOD = 1.2045;
    localparam real RING_PERIOD = 10.0;

    // Every reset is held past the longest minimum of section 7.1 (16 ring_clk
    // cycles) and released off the clock edges.
    localparam real RESET_LENGTH = 200.25;

    // Outputs are checked from half-way through the reset, when every
    // synchroniser and distribution stage has taken it.
    localparam real CHECK_START = 100.0;

    // The set sweep takes 256 cycles after release, so s_row_tready must rise
    // within the sweep and its pipeline margin. The run then goes on for
    // AFTER_SWEEP core cycles, and ROWS rows are offered from ROWS_DELAY
    // cycles after the rise so that both sets read their swept words.
    localparam integer SWEEP_CYCLES = 256;
    localparam integer READY_MARGIN = 64;
    localparam integer AFTER_SWEEP  = 1500;
    localparam integer ROWS_DELAY   = 16;
    localparam integer ROWS         = 64;

    reg core_clk;
    reg lane_clk;
    reg tx_clk;
    reg ring_clk;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        lane_clk = 1'b0;
        forever #(LANE_PERIOD / 2.0) lane_clk = ~lane_clk;
    end

    // transmit clocks a quarter period behind the lane clocks
    initial begin
        tx_clk = 1'b0;
        #(LANE_PERIOD / 4.0);
        forever #(LANE_PERIOD / 2.0) tx_clk = ~tx_clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Idle inputs and resets
    // ------------------------------------------------------------------------
    reg          core_rst_n;
    reg          ring_rst_n;
    reg          rx_rst_n;
    reg          tx_rst_n;
    reg  [127:0] s_row_tdata;
    reg          s_row_tvalid;
    reg          s_row_tlast;
    reg          m_distinct_tready;
    reg          m_spill_tready;
    reg  [31:0]  rx_data;
    reg          rx_valid;
    reg  [7:0]   ring_in;
    reg          scan_en;
    reg          scan_mode;
    reg  [50:0]  scan_in;

    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        s_row_tdata = 128'd0;
        s_row_tvalid = 1'b0;
        s_row_tlast = 1'b0;
        m_distinct_tready = 1'b1;
        m_spill_tready = 1'b1;
        rx_data = 32'd0;
        rx_valid = 1'b0;
        ring_in = 8'h00;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 51'd0;

        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    wire         s_row_tready;
    wire [127:0] m_distinct_tdata;
    wire         m_distinct_tvalid;
    wire         m_distinct_tlast;
    wire [127:0] m_spill_tdata;
    wire         m_spill_tvalid;
    wire         m_spill_tlast;
    wire [31:0]  tx_data [0:31];
    wire [7:0]   ring_out;
    wire [50:0]  scan_out;

    shuf dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .s_row_tdata       (s_row_tdata),
        .s_row_tvalid      (s_row_tvalid),
        .s_row_tready      (s_row_tready),
        .s_row_tlast       (s_row_tlast),
        .m_distinct_tdata  (m_distinct_tdata),
        .m_distinct_tvalid (m_distinct_tvalid),
        .m_distinct_tready (m_distinct_tready),
        .m_distinct_tlast  (m_distinct_tlast),
        .m_spill_tdata     (m_spill_tdata),
        .m_spill_tvalid    (m_spill_tvalid),
        .m_spill_tready    (m_spill_tready),
        .m_spill_tlast     (m_spill_tlast),

        .p0_rx_clk0        (lane_clk),
        .p0_rx_clk1        (lane_clk),
        .p0_rx_clk2        (lane_clk),
        .p0_rx_clk3        (lane_clk),
        .p0_rx_data0       (rx_data),
        .p0_rx_data1       (rx_data),
        .p0_rx_data2       (rx_data),
        .p0_rx_data3       (rx_data),
        .p0_rx_valid0      (rx_valid),
        .p0_rx_valid1      (rx_valid),
        .p0_rx_valid2      (rx_valid),
        .p0_rx_valid3      (rx_valid),
        .p0_tx_clk         (tx_clk),
        .p0_tx_data0       (tx_data[0]),
        .p0_tx_data1       (tx_data[1]),
        .p0_tx_data2       (tx_data[2]),
        .p0_tx_data3       (tx_data[3]),
        .p0_rx_rst_n       (rx_rst_n),
        .p0_tx_rst_n       (tx_rst_n),

        .p1_rx_clk0        (lane_clk),
        .p1_rx_clk1        (lane_clk),
        .p1_rx_clk2        (lane_clk),
        .p1_rx_clk3        (lane_clk),
        .p1_rx_data0       (rx_data),
        .p1_rx_data1       (rx_data),
        .p1_rx_data2       (rx_data),
        .p1_rx_data3       (rx_data),
        .p1_rx_valid0      (rx_valid),
        .p1_rx_valid1      (rx_valid),
        .p1_rx_valid2      (rx_valid),
        .p1_rx_valid3      (rx_valid),
        .p1_tx_clk         (tx_clk),
        .p1_tx_data0       (tx_data[4]),
        .p1_tx_data1       (tx_data[5]),
        .p1_tx_data2       (tx_data[6]),
        .p1_tx_data3       (tx_data[7]),
        .p1_rx_rst_n       (rx_rst_n),
        .p1_tx_rst_n       (tx_rst_n),

        .p2_rx_clk0        (lane_clk),
        .p2_rx_clk1        (lane_clk),
        .p2_rx_clk2        (lane_clk),
        .p2_rx_clk3        (lane_clk),
        .p2_rx_data0       (rx_data),
        .p2_rx_data1       (rx_data),
        .p2_rx_data2       (rx_data),
        .p2_rx_data3       (rx_data),
        .p2_rx_valid0      (rx_valid),
        .p2_rx_valid1      (rx_valid),
        .p2_rx_valid2      (rx_valid),
        .p2_rx_valid3      (rx_valid),
        .p2_tx_clk         (tx_clk),
        .p2_tx_data0       (tx_data[8]),
        .p2_tx_data1       (tx_data[9]),
        .p2_tx_data2       (tx_data[10]),
        .p2_tx_data3       (tx_data[11]),
        .p2_rx_rst_n       (rx_rst_n),
        .p2_tx_rst_n       (tx_rst_n),

        .p3_rx_clk0        (lane_clk),
        .p3_rx_clk1        (lane_clk),
        .p3_rx_clk2        (lane_clk),
        .p3_rx_clk3        (lane_clk),
        .p3_rx_data0       (rx_data),
        .p3_rx_data1       (rx_data),
        .p3_rx_data2       (rx_data),
        .p3_rx_data3       (rx_data),
        .p3_rx_valid0      (rx_valid),
        .p3_rx_valid1      (rx_valid),
        .p3_rx_valid2      (rx_valid),
        .p3_rx_valid3      (rx_valid),
        .p3_tx_clk         (tx_clk),
        .p3_tx_data0       (tx_data[12]),
        .p3_tx_data1       (tx_data[13]),
        .p3_tx_data2       (tx_data[14]),
        .p3_tx_data3       (tx_data[15]),
        .p3_rx_rst_n       (rx_rst_n),
        .p3_tx_rst_n       (tx_rst_n),

        .p4_rx_clk0        (lane_clk),
        .p4_rx_clk1        (lane_clk),
        .p4_rx_clk2        (lane_clk),
        .p4_rx_clk3        (lane_clk),
        .p4_rx_data0       (rx_data),
        .p4_rx_data1       (rx_data),
        .p4_rx_data2       (rx_data),
        .p4_rx_data3       (rx_data),
        .p4_rx_valid0      (rx_valid),
        .p4_rx_valid1      (rx_valid),
        .p4_rx_valid2      (rx_valid),
        .p4_rx_valid3      (rx_valid),
        .p4_tx_clk         (tx_clk),
        .p4_tx_data0       (tx_data[16]),
        .p4_tx_data1       (tx_data[17]),
        .p4_tx_data2       (tx_data[18]),
        .p4_tx_data3       (tx_data[19]),
        .p4_rx_rst_n       (rx_rst_n),
        .p4_tx_rst_n       (tx_rst_n),

        .p5_rx_clk0        (lane_clk),
        .p5_rx_clk1        (lane_clk),
        .p5_rx_clk2        (lane_clk),
        .p5_rx_clk3        (lane_clk),
        .p5_rx_data0       (rx_data),
        .p5_rx_data1       (rx_data),
        .p5_rx_data2       (rx_data),
        .p5_rx_data3       (rx_data),
        .p5_rx_valid0      (rx_valid),
        .p5_rx_valid1      (rx_valid),
        .p5_rx_valid2      (rx_valid),
        .p5_rx_valid3      (rx_valid),
        .p5_tx_clk         (tx_clk),
        .p5_tx_data0       (tx_data[20]),
        .p5_tx_data1       (tx_data[21]),
        .p5_tx_data2       (tx_data[22]),
        .p5_tx_data3       (tx_data[23]),
        .p5_rx_rst_n       (rx_rst_n),
        .p5_tx_rst_n       (tx_rst_n),

        .p6_rx_clk0        (lane_clk),
        .p6_rx_clk1        (lane_clk),
        .p6_rx_clk2        (lane_clk),
        .p6_rx_clk3        (lane_clk),
        .p6_rx_data0       (rx_data),
        .p6_rx_data1       (rx_data),
        .p6_rx_data2       (rx_data),
        .p6_rx_data3       (rx_data),
        .p6_rx_valid0      (rx_valid),
        .p6_rx_valid1      (rx_valid),
        .p6_rx_valid2      (rx_valid),
        .p6_rx_valid3      (rx_valid),
        .p6_tx_clk         (tx_clk),
        .p6_tx_data0       (tx_data[24]),
        .p6_tx_data1       (tx_data[25]),
        .p6_tx_data2       (tx_data[26]),
        .p6_tx_data3       (tx_data[27]),
        .p6_rx_rst_n       (rx_rst_n),
        .p6_tx_rst_n       (tx_rst_n),

        .p7_rx_clk0        (lane_clk),
        .p7_rx_clk1        (lane_clk),
        .p7_rx_clk2        (lane_clk),
        .p7_rx_clk3        (lane_clk),
        .p7_rx_data0       (rx_data),
        .p7_rx_data1       (rx_data),
        .p7_rx_data2       (rx_data),
        .p7_rx_data3       (rx_data),
        .p7_rx_valid0      (rx_valid),
        .p7_rx_valid1      (rx_valid),
        .p7_rx_valid2      (rx_valid),
        .p7_rx_valid3      (rx_valid),
        .p7_tx_clk         (tx_clk),
        .p7_tx_data0       (tx_data[28]),
        .p7_tx_data1       (tx_data[29]),
        .p7_tx_data2       (tx_data[30]),
        .p7_tx_data3       (tx_data[31]),
        .p7_rx_rst_n       (rx_rst_n),
        .p7_tx_rst_n       (tx_rst_n),

        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    reg         checking;
    reg         failed;
    reg [8*24-1:0] name;
    integer     lane;

    initial begin
        checking = 1'b0;
        failed = 1'b0;
        #(CHECK_START);
        checking = 1'b1;
    end

    // A reduction XOR is unknown if any bit is X or Z.
    task check;
        input [8*24-1:0] signal;
        input            unknown;
        begin
            if (checking && unknown && !failed) begin
                failed = 1'b1;
                $display("XCHECK FAIL %0s unknown at %0.3f ns", signal, $realtime);
                $fatal(1, "unknown output");
            end
        end
    endtask

    always @(negedge core_clk) begin
        check("s_row_tready", ^s_row_tready === 1'bx);
        check("m_distinct_tvalid", ^m_distinct_tvalid === 1'bx);
        check("m_distinct_tlast", ^m_distinct_tlast === 1'bx);
        check("m_spill_tvalid", ^m_spill_tvalid === 1'bx);
        check("m_spill_tlast", ^m_spill_tlast === 1'bx);
        check("scan_out", ^scan_out === 1'bx);
        if (m_distinct_tvalid === 1'b1)
            check("m_distinct_tdata", ^m_distinct_tdata === 1'bx);
        if (m_spill_tvalid === 1'b1)
            check("m_spill_tdata", ^m_spill_tdata === 1'bx);
    end

    always @(negedge tx_clk) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            $sformat(name, "p%0d_tx_data%0d", lane / 4, lane % 4);
            check(name, ^tx_data[lane] === 1'bx);
        end
    end

    always @(negedge ring_clk) begin
        check("ring_out", ^ring_out === 1'bx);
    end

    // ------------------------------------------------------------------------
    // Rows after the sweep
    // ------------------------------------------------------------------------
    // Keys are spread by an odd multiplier, so they fall into every route
    // range. Rows for links that are down wait in the transmit buffers.
    localparam [119:0] KEY_STEP = 120'h9E_3779_B97F_4A7C_15F3_9CC0_605C_EDC9;

    integer cycles_after_release;
    integer ready_cycle;
    integer rows_sent;
    integer distinct_beats;
    integer spill_beats;
    reg [119:0] key;

    initial begin
        rows_sent = 0;
        distinct_beats = 0;
        spill_beats = 0;
        wait (ready_cycle > 0);
        repeat (ROWS_DELAY)
            @(posedge core_clk);

        #(CORE_PERIOD / 4.0);
        key = KEY_STEP;
        s_row_tdata = {8'h00, key};
        s_row_tvalid = 1'b1;
        while (rows_sent < ROWS) begin
            @(posedge core_clk);
            if (s_row_tready === 1'b1) begin
                rows_sent = rows_sent + 1;
                #(CORE_PERIOD / 4.0);
                key = key + KEY_STEP;
                s_row_tdata = {8'h00, key};
                s_row_tvalid = (rows_sent < ROWS);
            end
        end
        s_row_tdata = 128'd0;
    end

    always @(posedge core_clk) begin
        if (m_distinct_tvalid === 1'b1 && m_distinct_tready === 1'b1)
            distinct_beats = distinct_beats + 1;
        if (m_spill_tvalid === 1'b1 && m_spill_tready === 1'b1)
            spill_beats = spill_beats + 1;
    end

    // ------------------------------------------------------------------------
    // Sweep, run length and verdict
    // ------------------------------------------------------------------------
    initial begin
        cycles_after_release = 0;
        ready_cycle = -1;
        wait (core_rst_n === 1'b1);

        while (ready_cycle < 0 && cycles_after_release < SWEEP_CYCLES + READY_MARGIN) begin
            @(posedge core_clk);
            cycles_after_release = cycles_after_release + 1;
            if (s_row_tready === 1'b1)
                ready_cycle = cycles_after_release;
        end

        if (ready_cycle < SWEEP_CYCLES) begin
            if (ready_cycle < 0)
                $display("XCHECK FAIL s_row_tready not high %0d cycles after core reset release, at %0.3f ns",
                         cycles_after_release, $realtime);
            else
                $display("XCHECK FAIL s_row_tready high %0d cycles after core reset release, before the sweep ends, at %0.3f ns",
                         ready_cycle, $realtime);
            $fatal(1, "set sweep");
        end

        repeat (AFTER_SWEEP)
            @(posedge core_clk);

        $display("XCHECK PASS no unknown output from %0.3f ns to %0.3f ns, s_row_tready high %0d core cycles after release, %0d rows in, %0d distinct and %0d spill beats out",
                 CHECK_START, $realtime, ready_cycle, rows_sent, distinct_beats, spill_beats);
        $finish;
    end

endmodule
