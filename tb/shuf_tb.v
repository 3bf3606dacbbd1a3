// ----------------------------------------------------------------------------
// shuf_tb.v  Top-level testbench of shuf with lane loopback
// ----------------------------------------------------------------------------
module shuf_tb;

    // ------------------------------------------------------------------------
    // Registers of the ring, section 6.2
    // ------------------------------------------------------------------------
    localparam [7:0] ID            = 8'h00;
    localparam [7:0] SCRATCH       = 8'h04;
    localparam [7:0] LINK_ENABLE   = 8'h08;
    localparam [7:0] LINK_STATUS   = 8'h0C;
    localparam [7:0] LINK_ERROR    = 8'h10;
    localparam [7:0] CRC_ERRORS    = 8'h14;
    localparam [7:0] BOUND01       = 8'h18;
    localparam [7:0] BOUND23       = 8'h1C;
    localparam [7:0] BOUND45       = 8'h20;
    localparam [7:0] BOUND67       = 8'h24;
    localparam [7:0] DEST0         = 8'h28;
    localparam [7:0] DEST1         = 8'h2C;
    localparam [7:0] ROWS_IN       = 8'h30;
    localparam [7:0] ROWS_DISTINCT = 8'h34;
    localparam [7:0] ROWS_SPILL    = 8'h38;

    // Nominal lane period is 1 / 830.08 MHz
    localparam real LANE_PERIOD_FS = 1204703.16;

    // Minimum reset lengths of section 7.1, in ns. The link resets add the
    // 200 ps edge grid below to 16 cycles of a -100 ppm lane clock.
    localparam real CORE_RESET_NS = 160.0;
    localparam real RING_RESET_NS = 160.0;
    localparam real LINK_RESET_NS = 19.5;

    // Largest lane skew of section 5.5 at a deskew depth of 16, in words
    localparam integer LARGEST_SKEW = 8;

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------
    reg [8*32-1:0] test;
    integer        seed;
    real           period_ns;
    reg [63:0]     random_state;
    integer        errors;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg  [63:0] core_period_fs;
    reg  [63:0] core_phase_fs;
    reg  [63:0] ring_period_fs;
    reg  [63:0] ring_phase_fs;
    reg  [63:0] tx_period_fs [0:7];
    reg  [63:0] tx_phase_fs [0:7];
    reg  [63:0] lane_period_fs [0:31];
    reg  [63:0] lane_phase_fs [0:31];
    wire        core_clk;
    wire        ring_clk;
    wire [7:0]  tx_clk;
    wire [31:0] lane_clk;

    // One process drives every clock. Lane, transmit and ring edges are
    // placed on a 200 ps grid, rounded up from their exact times, so each
    // clock keeps its exact mean frequency (and its ppm offset) with up to
    // 200 ps of jitter. Each distinct edge time costs a full evaluation of
    // the model, and the grid keeps them to five per nanosecond besides
    // core_clk, whose edges stay exact.
    reg  [63:0] grid_fs;
    reg  [41:0] clocks;
    reg  [63:0] ideal_fs [0:41];
    reg  [63:0] due_fs [0:41];
    reg  [63:0] half_fs [0:41];
    reg  [63:0] clock_now_fs;
    reg  [63:0] clock_next_fs;
    integer     clock_index;

    assign lane_clk = clocks[31:0];
    assign tx_clk = clocks[39:32];
    assign ring_clk = clocks[40];
    assign core_clk = clocks[41];

    task start_clocks;
        begin
            for (clock_index = 0; clock_index < 32; clock_index = clock_index + 1) begin
                ideal_fs[clock_index] = lane_phase_fs[clock_index];
                half_fs[clock_index] = lane_period_fs[clock_index];
            end
            for (clock_index = 0; clock_index < 8; clock_index = clock_index + 1) begin
                ideal_fs[32 + clock_index] = tx_phase_fs[clock_index];
                half_fs[32 + clock_index] = tx_period_fs[clock_index];
            end
            ideal_fs[40] = ring_phase_fs;
            half_fs[40] = ring_period_fs;
            ideal_fs[41] = core_phase_fs;
            half_fs[41] = core_period_fs;
            for (clock_index = 0; clock_index < 42; clock_index = clock_index + 1)
                due_fs[clock_index] = clock_index == 41 ? ideal_fs[41] : (ideal_fs[clock_index] + grid_fs - 1) / grid_fs * grid_fs;
            clock_now_fs = 64'd0;
            fork
                forever begin
                    clock_next_fs = due_fs[0];
                    for (clock_index = 1; clock_index < 42; clock_index = clock_index + 1)
                        if (due_fs[clock_index] < clock_next_fs)
                            clock_next_fs = due_fs[clock_index];
                    #((clock_next_fs - clock_now_fs) / 1.0e6);
                    clock_now_fs = clock_next_fs;
                    for (clock_index = 0; clock_index < 42; clock_index = clock_index + 1) begin
                        if (due_fs[clock_index] == clock_now_fs) begin
                            clocks[clock_index] = ~clocks[clock_index];
                            if (clocks[clock_index])
                                ideal_fs[clock_index] = ideal_fs[clock_index] + half_fs[clock_index] / 2;
                            else
                                ideal_fs[clock_index] = ideal_fs[clock_index] + half_fs[clock_index] - half_fs[clock_index] / 2;
                            due_fs[clock_index] = clock_index == 41 ? ideal_fs[41] : (ideal_fs[clock_index] + grid_fs - 1) / grid_fs * grid_fs;
                        end
                    end
                end
            join_none
        end
    endtask

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    reg          core_rst_n;
    reg          ring_rst_n;
    reg  [7:0]   rx_rst_n;
    reg  [7:0]   tx_rst_n;
    reg  [127:0] s_row_tdata;
    reg          s_row_tvalid;
    wire         s_row_tready;
    reg          s_row_tlast;
    wire [127:0] m_distinct_tdata;
    wire         m_distinct_tvalid;
    reg          m_distinct_tready;
    wire         m_distinct_tlast;
    wire [127:0] m_spill_tdata;
    wire         m_spill_tvalid;
    reg          m_spill_tready;
    wire         m_spill_tlast;
    wire [7:0]   ring_in;
    wire [7:0]   ring_out;
    wire [50:0]  scan_out;
    wire [127:0] rx_data [0:7];
    wire [3:0]   rx_valid [0:7];
    wire [127:0] tx_data [0:7];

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
        .p0_rx_clk0         (lane_clk[0]),
        .p0_rx_clk1         (lane_clk[1]),
        .p0_rx_clk2         (lane_clk[2]),
        .p0_rx_clk3         (lane_clk[3]),
        .p0_rx_data0        (rx_data[0][31:0]),
        .p0_rx_data1        (rx_data[0][63:32]),
        .p0_rx_data2        (rx_data[0][95:64]),
        .p0_rx_data3        (rx_data[0][127:96]),
        .p0_rx_valid0       (rx_valid[0][0]),
        .p0_rx_valid1       (rx_valid[0][1]),
        .p0_rx_valid2       (rx_valid[0][2]),
        .p0_rx_valid3       (rx_valid[0][3]),
        .p0_tx_clk           (tx_clk[0]),
        .p0_tx_data0        (tx_data[0][31:0]),
        .p0_tx_data1        (tx_data[0][63:32]),
        .p0_tx_data2        (tx_data[0][95:64]),
        .p0_tx_data3        (tx_data[0][127:96]),
        .p0_rx_rst_n         (rx_rst_n[0]),
        .p0_tx_rst_n         (tx_rst_n[0]),
        .p1_rx_clk0         (lane_clk[4]),
        .p1_rx_clk1         (lane_clk[5]),
        .p1_rx_clk2         (lane_clk[6]),
        .p1_rx_clk3         (lane_clk[7]),
        .p1_rx_data0        (rx_data[1][31:0]),
        .p1_rx_data1        (rx_data[1][63:32]),
        .p1_rx_data2        (rx_data[1][95:64]),
        .p1_rx_data3        (rx_data[1][127:96]),
        .p1_rx_valid0       (rx_valid[1][0]),
        .p1_rx_valid1       (rx_valid[1][1]),
        .p1_rx_valid2       (rx_valid[1][2]),
        .p1_rx_valid3       (rx_valid[1][3]),
        .p1_tx_clk           (tx_clk[1]),
        .p1_tx_data0        (tx_data[1][31:0]),
        .p1_tx_data1        (tx_data[1][63:32]),
        .p1_tx_data2        (tx_data[1][95:64]),
        .p1_tx_data3        (tx_data[1][127:96]),
        .p1_rx_rst_n         (rx_rst_n[1]),
        .p1_tx_rst_n         (tx_rst_n[1]),
        .p2_rx_clk0         (lane_clk[8]),
        .p2_rx_clk1         (lane_clk[9]),
        .p2_rx_clk2         (lane_clk[10]),
        .p2_rx_clk3         (lane_clk[11]),
        .p2_rx_data0        (rx_data[2][31:0]),
        .p2_rx_data1        (rx_data[2][63:32]),
        .p2_rx_data2        (rx_data[2][95:64]),
        .p2_rx_data3        (rx_data[2][127:96]),
        .p2_rx_valid0       (rx_valid[2][0]),
        .p2_rx_valid1       (rx_valid[2][1]),
        .p2_rx_valid2       (rx_valid[2][2]),
        .p2_rx_valid3       (rx_valid[2][3]),
        .p2_tx_clk           (tx_clk[2]),
        .p2_tx_data0        (tx_data[2][31:0]),
        .p2_tx_data1        (tx_data[2][63:32]),
        .p2_tx_data2        (tx_data[2][95:64]),
        .p2_tx_data3        (tx_data[2][127:96]),
        .p2_rx_rst_n         (rx_rst_n[2]),
        .p2_tx_rst_n         (tx_rst_n[2]),
        .p3_rx_clk0         (lane_clk[12]),
        .p3_rx_clk1         (lane_clk[13]),
        .p3_rx_clk2         (lane_clk[14]),
        .p3_rx_clk3         (lane_clk[15]),
        .p3_rx_data0        (rx_data[3][31:0]),
        .p3_rx_data1        (rx_data[3][63:32]),
        .p3_rx_data2        (rx_data[3][95:64]),
        .p3_rx_data3        (rx_data[3][127:96]),
        .p3_rx_valid0       (rx_valid[3][0]),
        .p3_rx_valid1       (rx_valid[3][1]),
        .p3_rx_valid2       (rx_valid[3][2]),
        .p3_rx_valid3       (rx_valid[3][3]),
        .p3_tx_clk           (tx_clk[3]),
        .p3_tx_data0        (tx_data[3][31:0]),
        .p3_tx_data1        (tx_data[3][63:32]),
        .p3_tx_data2        (tx_data[3][95:64]),
        .p3_tx_data3        (tx_data[3][127:96]),
        .p3_rx_rst_n         (rx_rst_n[3]),
        .p3_tx_rst_n         (tx_rst_n[3]),
        .p4_rx_clk0         (lane_clk[16]),
        .p4_rx_clk1         (lane_clk[17]),
        .p4_rx_clk2         (lane_clk[18]),
        .p4_rx_clk3         (lane_clk[19]),
        .p4_rx_data0        (rx_data[4][31:0]),
        .p4_rx_data1        (rx_data[4][63:32]),
        .p4_rx_data2        (rx_data[4][95:64]),
        .p4_rx_data3        (rx_data[4][127:96]),
        .p4_rx_valid0       (rx_valid[4][0]),
        .p4_rx_valid1       (rx_valid[4][1]),
        .p4_rx_valid2       (rx_valid[4][2]),
        .p4_rx_valid3       (rx_valid[4][3]),
        .p4_tx_clk           (tx_clk[4]),
        .p4_tx_data0        (tx_data[4][31:0]),
        .p4_tx_data1        (tx_data[4][63:32]),
        .p4_tx_data2        (tx_data[4][95:64]),
        .p4_tx_data3        (tx_data[4][127:96]),
        .p4_rx_rst_n         (rx_rst_n[4]),
        .p4_tx_rst_n         (tx_rst_n[4]),
        .p5_rx_clk0         (lane_clk[20]),
        .p5_rx_clk1         (lane_clk[21]),
        .p5_rx_clk2         (lane_clk[22]),
        .p5_rx_clk3         (lane_clk[23]),
        .p5_rx_data0        (rx_data[5][31:0]),
        .p5_rx_data1        (rx_data[5][63:32]),
        .p5_rx_data2        (rx_data[5][95:64]),
        .p5_rx_data3        (rx_data[5][127:96]),
        .p5_rx_valid0       (rx_valid[5][0]),
        .p5_rx_valid1       (rx_valid[5][1]),
        .p5_rx_valid2       (rx_valid[5][2]),
        .p5_rx_valid3       (rx_valid[5][3]),
        .p5_tx_clk           (tx_clk[5]),
        .p5_tx_data0        (tx_data[5][31:0]),
        .p5_tx_data1        (tx_data[5][63:32]),
        .p5_tx_data2        (tx_data[5][95:64]),
        .p5_tx_data3        (tx_data[5][127:96]),
        .p5_rx_rst_n         (rx_rst_n[5]),
        .p5_tx_rst_n         (tx_rst_n[5]),
        .p6_rx_clk0         (lane_clk[24]),
        .p6_rx_clk1         (lane_clk[25]),
        .p6_rx_clk2         (lane_clk[26]),
        .p6_rx_clk3         (lane_clk[27]),
        .p6_rx_data0        (rx_data[6][31:0]),
        .p6_rx_data1        (rx_data[6][63:32]),
        .p6_rx_data2        (rx_data[6][95:64]),
        .p6_rx_data3        (rx_data[6][127:96]),
        .p6_rx_valid0       (rx_valid[6][0]),
        .p6_rx_valid1       (rx_valid[6][1]),
        .p6_rx_valid2       (rx_valid[6][2]),
        .p6_rx_valid3       (rx_valid[6][3]),
        .p6_tx_clk           (tx_clk[6]),
        .p6_tx_data0        (tx_data[6][31:0]),
        .p6_tx_data1        (tx_data[6][63:32]),
        .p6_tx_data2        (tx_data[6][95:64]),
        .p6_tx_data3        (tx_data[6][127:96]),
        .p6_rx_rst_n         (rx_rst_n[6]),
        .p6_tx_rst_n         (tx_rst_n[6]),
        .p7_rx_clk0         (lane_clk[28]),
        .p7_rx_clk1         (lane_clk[29]),
        .p7_rx_clk2         (lane_clk[30]),
        .p7_rx_clk3         (lane_clk[31]),
        .p7_rx_data0        (rx_data[7][31:0]),
        .p7_rx_data1        (rx_data[7][63:32]),
        .p7_rx_data2        (rx_data[7][95:64]),
        .p7_rx_data3        (rx_data[7][127:96]),
        .p7_rx_valid0       (rx_valid[7][0]),
        .p7_rx_valid1       (rx_valid[7][1]),
        .p7_rx_valid2       (rx_valid[7][2]),
        .p7_rx_valid3       (rx_valid[7][3]),
        .p7_tx_clk           (tx_clk[7]),
        .p7_tx_data0        (tx_data[7][31:0]),
        .p7_tx_data1        (tx_data[7][63:32]),
        .p7_tx_data2        (tx_data[7][95:64]),
        .p7_tx_data3        (tx_data[7][127:96]),
        .p7_rx_rst_n         (rx_rst_n[7]),
        .p7_tx_rst_n         (tx_rst_n[7]),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (51'd0),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Lane loopback of every link
    // ------------------------------------------------------------------------
    reg  [31:0]  base_delay;
    reg          gap_enable;
    reg  [31:0]  extra_delay [0:7];
    reg  [31:0]  lane_skew [0:7];
    reg  [7:0]   flip_data_req [0:7];
    reg  [7:0]   flip_marker_req [0:7];
    reg  [7:0]   flip_status_req [0:7];
    reg  [7:0]   flip_random_req [0:7];
    reg  [7:0]   flip_term_req [0:7];
    reg  [7:0]   forge_status_req [0:7];
    reg  [7:0]   forge_start_req [0:7];
    reg  [7:0]   forge_term_req [0:7];
    wire [7:0]   flip_data_done [0:7];
    wire [7:0]   flip_marker_done [0:7];
    wire [7:0]   flip_status_done [0:7];
    wire [7:0]   flip_random_done [0:7];
    wire [7:0]   flip_term_done [0:7];
    wire [7:0]   forge_status_done [0:7];
    wire [7:0]   forge_start_done [0:7];
    wire [7:0]   forge_term_done [0:7];
    reg  [7:0]   shift_req [0:7];
    reg  [7:0]   stale_req [0:7];
    reg  [3:0]   shift_length [0:7];
    reg  [7:0]   shift_after_marker;
    reg  [7:0]   hush_req [0:7];
    wire [7:0]   shift_done [0:7];
    wire [7:0]   stale_done [0:7];
    wire [7:0]   hush_done [0:7];
    wire [31:0]  link_stale_rows [0:7];
    wire [31:0]  link_key_rows [0:7];
    wire [31:0]  link_end_markers [0:7];
    wire [31:0]  link_frames [0:7];
    wire [7:0]   link_frame_open;
    wire [7:0]   link_aligned;
    wire [31:0]  link_restarts [0:7];
    wire [31:0]  link_errors [0:7];
    reg  [7:0]   garble;
    reg  [19:0]  bit_delay [0:7];
    wire [63:0]  relock_clean_ps [0:7];
    wire [63:0]  relock_marker_ps [0:7];
    wire [63:0]  relock_state_ps [0:7];

    // status block checks and forged state down
    reg  [7:0]   link_quick_lock;
    reg  [7:0]   link_epoch_check;
    reg  [7:0]   link_room_check;
    reg  [15:0]  link_room [0:7];
    reg  [7:0]   forge_down_req [0:7];
    wire [7:0]   forge_down_done [0:7];
    wire [63:0]  link_status_last [0:7];
    wire [31:0]  link_status_blocks [0:7];
    wire [31:0]  link_room_blocks [0:7];
    wire [31:0]  link_quick_locks [0:7];

    // shadow of the routing registers
    reg  [127:0] bounds;
    reg  [35:0]  dest;

    genvar port_index;
    generate
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin : g_link
            shuf_tb_link u_link (
                .port             (port_index[3:0]),
                .tx_clk           (tx_clk[port_index]),
                .tx_rst_n         (tx_rst_n[port_index]),
                .core_rst_n       (core_rst_n),
                .tx_data          (tx_data[port_index]),
                .rx_clk           (lane_clk[4*port_index +: 4]),
                .rx_data          (rx_data[port_index]),
                .rx_valid         (rx_valid[port_index]),
                .base_delay       (base_delay),
                .extra_delay      (extra_delay[port_index]),
                .skew             (lane_skew[port_index]),
                .gap_enable       (gap_enable),
                .bounds           (bounds),
                .dest             (dest),
                .flip_data_req    (flip_data_req[port_index]),
                .flip_marker_req  (flip_marker_req[port_index]),
                .flip_status_req  (flip_status_req[port_index]),
                .flip_random_req  (flip_random_req[port_index]),
                .flip_term_req    (flip_term_req[port_index]),
                .forge_status_req (forge_status_req[port_index]),
                .forge_start_req  (forge_start_req[port_index]),
                .forge_term_req   (forge_term_req[port_index]),
                .flip_data_done   (flip_data_done[port_index]),
                .flip_marker_done (flip_marker_done[port_index]),
                .flip_status_done (flip_status_done[port_index]),
                .flip_random_done (flip_random_done[port_index]),
                .flip_term_done   (flip_term_done[port_index]),
                .forge_status_done (forge_status_done[port_index]),
                .forge_start_done (forge_start_done[port_index]),
                .forge_term_done  (forge_term_done[port_index]),
                .shift_req        (shift_req[port_index]),
                .stale_req        (stale_req[port_index]),
                .shift_length     (shift_length[port_index]),
                .shift_after_marker (shift_after_marker[port_index]),
                .shift_done       (shift_done[port_index]),
                .stale_done       (stale_done[port_index]),
                .stale_key_rows   (link_stale_rows[port_index]),
                .hush_req         (hush_req[port_index]),
                .hush_done        (hush_done[port_index]),
                .quick_lock       (link_quick_lock[port_index]),
                .epoch_check      (link_epoch_check[port_index]),
                .room_check       (link_room_check[port_index]),
                .room             (link_room[port_index]),
                .forge_down_req   (forge_down_req[port_index]),
                .forge_down_done  (forge_down_done[port_index]),
                .status_last      (link_status_last[port_index]),
                .status_blocks    (link_status_blocks[port_index]),
                .room_blocks      (link_room_blocks[port_index]),
                .quick_locks      (link_quick_locks[port_index]),
                .key_rows         (link_key_rows[port_index]),
                .end_markers      (link_end_markers[port_index]),
                .frames           (link_frames[port_index]),
                .frame_open       (link_frame_open[port_index]),
                .aligned          (link_aligned[port_index]),
                .restarts         (link_restarts[port_index]),
                .errors           (link_errors[port_index]),
                .garble           (garble[port_index]),
                .bit_delay        (bit_delay[port_index]),
                .clean_ps         (relock_clean_ps[port_index]),
                .marker_ps        (relock_marker_ps[port_index]),
                .state_ps         (relock_state_ps[port_index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ring master and scoreboard
    // ------------------------------------------------------------------------
    shuf_tb_ring u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out)
    );

    shuf_tb_score u_score (
        .clk               (core_clk),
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
        .m_spill_tlast     (m_spill_tlast)
    );

    // ------------------------------------------------------------------------
    // Random numbers from +seed (xorshift), so that a run repeats exactly
    // ------------------------------------------------------------------------
    function [31:0] next_random(input integer unused);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 7);
            random_state = random_state ^ (random_state << 17);
            next_random = random_state[31:0];
        end
    endfunction

    function [119:0] random_key(input integer unused);
        begin
            random_key = {next_random(0), next_random(0), next_random(0), next_random(0)};
        end
    endfunction

    // Flags follow from the key, so every output beat can be checked
    function [6:0] key_flags(input [119:0] key);
        begin
            key_flags = key[6:0] ^ key[62:56] ^ key[118:112];
        end
    endfunction

    function [15:0] route_of(input [119:0] k);
        begin
            route_of = k[15:0] ^ k[55:40] ^ k[95:80];
        end
    endfunction

    function [3:0] destination_of(input [119:0] key);
        reg [15:0] route;
        integer r;
        integer range_index;
        begin
            route = route_of(key);
            range_index = 0;
            for (r = 0; r < 8; r = r + 1)
                if (bounds[16*r +: 16] <= route)
                    range_index = range_index + 1;
            destination_of = dest[4*range_index +: 4];
            if (destination_of > 4'd8)
                destination_of = 4'd8;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row source: a queue of {gap[14:0], tlast, row}, then endless random rows
    // ------------------------------------------------------------------------
    reg [143:0] row_queue [$];
    reg         endless;
    reg         endless_stop;
    reg         endless_gaps;
    integer     repeat_percent;
    reg [119:0] recent_keys [0:63];
    reg [143:0] next_entry;
    reg         have_next;
    reg         presenting;
    integer     gap_left;
    reg [63:0]  rows_presented;
    integer     dest_count [0:8];

    // Inputs change on the falling edge, half a cycle from the edge that
    // samples them, so that a netlist's clock buffers cannot race them.
    reg [127:0] row_data_next;
    reg         row_last_next;
    reg         row_valid_next;
    reg         distinct_ready_next;
    reg         spill_ready_next;

    function [143:0] random_row(input last, input nokey_last);
        reg [119:0] key;
        reg [14:0]  gap;
        begin
            if (repeat_percent != 0 && next_random(0) % 100 < repeat_percent)
                key = recent_keys[next_random(0) % 64];
            else
                key = random_key(0);
            recent_keys[next_random(0) % 64] = key;
            gap = endless_gaps && next_random(0) % 4 == 0 ? next_random(0) % 5 : 0;
            if (last && nokey_last)
                random_row = {gap, 1'b1, 1'b1, 127'd0};
            else
                random_row = {gap, last, 1'b0, key_flags(key), key};
        end
    endfunction

    task queue_random_stream(input integer rows, input nokey_last);
        integer n;
        begin
            for (n = 0; n < rows; n = n + 1)
                row_queue.push_back(random_row(n == rows - 1, nokey_last));
        end
    endtask

    always @(posedge core_clk) begin
        if (presenting && s_row_tvalid && s_row_tready) begin
            presenting = 1'b0;
            if (!s_row_tdata[127])
                dest_count[destination_of(s_row_tdata[119:0])] = dest_count[destination_of(s_row_tdata[119:0])] + 1;
        end
        if (!presenting && !have_next) begin
            if (row_queue.size() != 0) begin
                next_entry = row_queue.pop_front();
                have_next = 1'b1;
            end else if (endless) begin
                next_entry = random_row(endless_stop, 1'b0);
                if (endless_stop) begin
                    endless = 1'b0;
                    endless_stop = 1'b0;
                end
                have_next = 1'b1;
            end
            gap_left = next_entry[143:129];
        end
        if (!presenting && have_next) begin
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end else begin
                row_data_next <= next_entry[127:0];
                row_last_next <= next_entry[128];
                row_valid_next <= 1'b1;
                presenting = 1'b1;
                have_next = 1'b0;
                rows_presented = rows_presented + 1;
            end
        end
        if (!presenting) begin
            row_valid_next <= 1'b0;
            row_last_next <= 1'b0;
            row_data_next <= {next_random(0), next_random(0), next_random(0), next_random(0)};
        end
    end

    always @(negedge core_clk) begin
        s_row_tdata <= row_data_next;
        s_row_tlast <= row_last_next;
        s_row_tvalid <= row_valid_next;
        m_distinct_tready <= distinct_ready_next;
        m_spill_tready <= spill_ready_next;
    end

    task flush_rows;
        begin
            row_queue.delete();
            endless = 1'b0;
            endless_stop = 1'b0;
            have_next = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output back-pressure
    // ------------------------------------------------------------------------
    // 0 always ready, 1 random with stall bursts, 2 never ready
    reg [1:0] ready_mode;
    reg       stall_burst;

    always @(posedge core_clk) begin
        if (next_random(0) % 64 == 0)
            stall_burst = ~stall_burst;
        case (ready_mode)
            2'd0: begin
                distinct_ready_next <= 1'b1;
                spill_ready_next <= 1'b1;
            end
            2'd1: begin
                distinct_ready_next <= !stall_burst && next_random(0) % 4 != 0;
                spill_ready_next <= next_random(0) % 3 != 0 && !(stall_burst && next_random(0) % 2 == 0);
            end
            default: begin
                distinct_ready_next <= 1'b0;
                spill_ready_next <= 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    task fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t test %0s: %0s", $time, test, text);
        end
    endtask

    task core_cycles(input integer n);
        begin
            repeat (n) @(posedge core_clk);
        end
    endtask

    // Waits on the ring master's own copy of ring_clk. A clock that reaches
    // a module through a port changes a delta later, and waiting on the two
    // copies in turn would return twice at one edge.
    task ring_cycles(input integer n);
        begin
            repeat (n) @(posedge u_ring.ring_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------
    task reg_read(input [7:0] address, output [31:0] value);
        reg [7:0] status;
        begin
            u_ring.access(1'b0, address, 32'd0, status, value);
            if (status != 8'h01) begin
                $display("ERROR %0t read of 0x%h gave status 0x%h", $time, address, status);
                fail("register read not done");
            end
        end
    endtask

    task reg_write(input [7:0] address, input [31:0] value);
        reg [7:0]  status;
        reg [31:0] echo;
        begin
            u_ring.access(1'b1, address, value, status, echo);
            if (status != 8'h01) begin
                $display("ERROR %0t write of 0x%h gave status 0x%h", $time, address, status);
                fail("register write not done");
            end
            if (address == BOUND01) bounds[31:0] = value;
            if (address == BOUND23) bounds[63:32] = value;
            if (address == BOUND45) bounds[95:64] = value;
            if (address == BOUND67) bounds[127:96] = value;
            if (address == DEST0) dest[31:0] = value;
            if (address == DEST1) dest[35:32] = value[3:0];
        end
    endtask

    task reg_expect(input [7:0] address, input [31:0] mask, input [31:0] expected);
        reg [31:0] value;
        begin
            reg_read(address, value);
            if ((value & mask) != (expected & mask)) begin
                $display("ERROR %0t register 0x%h reads 0x%h, expected 0x%h (mask 0x%h)", $time, address, value, expected, mask);
                fail("register value");
            end
        end
    endtask

    task set_default_routing;
        begin
            bounds = {16'hE38F, 16'hC71D, 16'hAAAB, 16'h8E39, 16'h71C8, 16'h5556, 16'h38E4, 16'h1C72};
            dest = 36'h8_7654_3210;
        end
    endtask

    // ------------------------------------------------------------------------
    // Link and stream waits
    // ------------------------------------------------------------------------
    task wait_links_up(input [7:0] links, input integer timeout_ns);
        reg [31:0] value;
        real       start;
        begin
            start = $realtime;
            value = 32'd0;
            while ((value[7:0] & links) != links && $realtime - start < timeout_ns) begin
                reg_read(LINK_STATUS, value);
                if ((value[7:0] & ~value[15:8]) != 8'd0)
                    fail("LINK_STATUS shows a link up that is not aligned");
            end
            if ((value[7:0] & links) != links) begin
                $display("ERROR %0t links 0x%h not up, LINK_STATUS 0x%h", $time, links, value);
                fail("links did not come up");
            end else begin
                $display("INFO %0t links 0x%h up", $time, links);
            end
        end
    endtask

    task wait_streams(input integer count, input integer timeout_ns);
        real start;
        begin
            start = $realtime;
            while (u_score.streams_checked < count && $realtime - start < timeout_ns)
                core_cycles(64);
            if (u_score.streams_checked < count) begin
                $display("ERROR %0t %0d of %0d streams ended (rows in %0d, distinct %0d, spill %0d)",
                         $time, u_score.streams_checked, count, u_score.rows_in, u_score.distinct_beats, u_score.spill_beats);
                fail("stream did not end in time");
            end
        end
    endtask

    // After a stream ends. Mode 0: missing keys need a link error. Mode 1:
    // no key may be missing. Mode 2: no key missing and LINK_ERROR clear.
    // Errors are cleared afterwards.
    task settle_stream(input integer mode, input [7:0] must_error);
        reg [31:0] value;
        reg [7:0]  s;
        begin
            s = u_score.distinct_stream - 8'd1;
            reg_read(LINK_ERROR, value);
            if (u_score.unsettled_missing != 0 && value[7:0] == 8'd0)
                fail("rule 1: keys missing on m_distinct and LINK_ERROR is clear");
            if (u_score.unsettled_missing != 0 && mode != 0)
                fail("rule 1: keys missing on m_distinct in a stream that must be complete");
            u_score.unsettled_missing = 32'd0;
            if (mode == 2 && value[7:0] != 8'd0) begin
                $display("ERROR %0t LINK_ERROR 0x%h after a stream without faults", $time, value);
                fail("LINK_ERROR set in a stream without faults");
            end
            if ((value[7:0] & must_error) != must_error) begin
                $display("ERROR %0t LINK_ERROR 0x%h, expected bits 0x%h", $time, value, must_error);
                fail("LINK_ERROR bit not set after a fault");
            end
            if (value[7:0] != 8'd0) begin
                $display("INFO %0t stream %0d LINK_ERROR 0x%h", $time, s, value[7:0]);
                reg_write(LINK_ERROR, {24'd0, value[7:0]});
            end
        end
    endtask

    task wait_input_idle(input integer cycles, input integer timeout_ns);
        reg [63:0] last;
        real       start;
        begin
            start = $realtime;
            last = u_score.handshakes;
            while ($realtime - start < timeout_ns) begin
                core_cycles(cycles);
                if (u_score.handshakes == last)
                    break;
                last = u_score.handshakes;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task pulse_core_reset(input real length_ns);
        begin
            core_rst_n = 1'b0;
            #(length_ns);
            core_rst_n = 1'b1;
        end
    endtask

    task pulse_ring_reset(input real length_ns);
        begin
            ring_rst_n = 1'b0;
            #(length_ns);
            ring_rst_n = 1'b1;
        end
    endtask

    task automatic pulse_rx_reset(input integer port, input real length_ns);
        begin
            rx_rst_n[port] = 1'b0;
            #(length_ns);
            rx_rst_n[port] = 1'b1;
        end
    endtask

    task automatic pulse_tx_reset(input integer port, input real length_ns);
        begin
            tx_rst_n[port] = 1'b0;
            #(length_ns);
            tx_rst_n[port] = 1'b1;
        end
    endtask

    task automatic delayed_rx_reset(input integer port, input real delay_ns);
        begin
            #(delay_ns);
            pulse_rx_reset(port, LINK_RESET_NS);
        end
    endtask

    task automatic delayed_tx_reset(input integer port, input real delay_ns);
        begin
            #(delay_ns);
            pulse_tx_reset(port, LINK_RESET_NS);
        end
    endtask

    // The transmit lanes carry zeros during a transmit reset (section 7.2).
    // The check starts 5 tx_clk cycles after the pin falls, once the
    // synchroniser and the output register have taken the reset.
    genvar zero_port;
    generate
        for (zero_port = 0; zero_port < 8; zero_port = zero_port + 1) begin : g_tx_zero
            integer low_cycles = 0;
            always @(posedge tx_clk[zero_port]) begin
                if (!tx_rst_n[zero_port]) begin
                    low_cycles = low_cycles + 1;
                    if (low_cycles > 5 && tx_data[zero_port] != 128'd0)
                        fail("transmit lanes not zero during a transmit reset");
                end else begin
                    low_cycles = 0;
                end
            end
        end
    endgenerate

    // A ring access that meets a core reset: done and applied, or error and
    // not applied. The register is checked afterwards by the caller.
    reg [7:0]  meet_status;
    reg [31:0] meet_data;

    task ring_access_meeting_reset(input [31:0] value);
        begin
            u_ring.access(1'b1, SCRATCH, value, meet_status, meet_data);
            if (meet_status != 8'h01 && meet_status != 8'h02) begin
                $display("ERROR %0t write meeting a core reset gave status 0x%h", $time, meet_status);
                fail("ring access during a core reset");
            end
        end
    endtask

    task check_scratch_after_meeting(input [31:0] value);
        begin
            if (meet_status == 8'h01)
                reg_expect(SCRATCH, 32'hFFFFFFFF, value);
            else
                reg_expect(SCRATCH, 32'hFFFFFFFF, 32'd0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Power-on: clocks from the seed, resets from time zero
    // ------------------------------------------------------------------------
    task configure_clocks;
        integer max_skew;
        integer p;
        integer l;
        integer ppm;
        begin
            if (!$value$plusargs("max_skew=%d", max_skew))
                max_skew = LARGEST_SKEW;
            core_period_fs = $rtoi(period_ns * 1.0e6 + 0.5);
            core_phase_fs = next_random(0) % core_period_fs;
            ring_period_fs = 64'd10000000;
            ring_phase_fs = next_random(0) % ring_period_fs;
            for (p = 0; p < 8; p = p + 1) begin
                // transmit clocks at the slowest point, -100 ppm
                tx_period_fs[p] = $rtoi(LANE_PERIOD_FS / (1.0 - 100.0e-6) + 0.5);
                tx_phase_fs[p] = next_random(0) % tx_period_fs[p];
                for (l = 0; l < 4; l = l + 1) begin
                    ppm = -100 + next_random(0) % 201;
                    lane_period_fs[4*p+l] = $rtoi(LANE_PERIOD_FS / (1.0 + ppm * 1.0e-6) + 0.5);
                    lane_phase_fs[4*p+l] = next_random(0) % lane_period_fs[4*p+l];
                end

                // one lane of each link at 0 and one at the largest skew
                lane_skew[p] = 32'd0;
                for (l = 0; l < 4; l = l + 1)
                    lane_skew[p][8*l +: 8] = next_random(0) % (max_skew + 1);
                l = next_random(0) % 4;
                lane_skew[p][8*l +: 8] = 8'd0;
                lane_skew[p][8*((l + 1 + next_random(0) % 3) % 4) +: 8] = max_skew;
                extra_delay[p] = 32'd0;
            end
            base_delay = 32'd6;
            gap_enable = $test$plusargs("extra_gaps");
        end
    endtask

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    task check_counters;
        begin
            reg_expect(ROWS_IN, 32'hFFFFFFFF, u_score.rows_in);
            reg_expect(ROWS_DISTINCT, 32'hFFFFFFFF, u_score.distinct_beats);
            reg_expect(ROWS_SPILL, 32'hFFFFFFFF, u_score.spill_beats);
        end
    endtask

    task finish_run;
        integer p;
        integer total;
        begin
            total = errors + u_score.errors + u_ring.errors;
            for (p = 0; p < 8; p = p + 1)
                total = total + link_errors[p];
            if (u_score.unsettled_missing != 0) begin
                $display("ERROR %0t %0d keys missing on m_distinct", $time, u_score.unsettled_missing);
                total = total + 1;
            end
            if (u_score.in_stream != u_score.distinct_stream || u_score.in_stream != u_score.spill_stream) begin
                $display("ERROR %0t streams open at the end: input %0d, distinct %0d, spill %0d",
                         $time, u_score.in_stream, u_score.distinct_stream, u_score.spill_stream);
                total = total + 1;
            end
            for (p = 0; p < 8; p = p + 1)
                $display("INFO link %0d: monitor aligned %0d, %0d frames, %0d key rows, %0d end markers, %0d frames moved",
                         p, link_aligned[p], link_frames[p], link_key_rows[p], link_end_markers[p], shift_done[p]);
            $display("INFO %0t %0d rows in, %0d distinct, %0d spill, %0d streams checked",
                     $time, u_score.rows_in, u_score.distinct_beats, u_score.spill_beats, u_score.streams_checked);
            $display("INFO spills by the order of their decision's beats: %0d together, %0d spill first, %0d distinct first, %0d queue-full after",
                     u_score.order_together, u_score.order_spill_first, u_score.order_distinct_first, u_score.order_queue_full);
            $display("FIGURE cycles %0d", u_score.cycle);
            if (total == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Case files written by the reference model
    // ------------------------------------------------------------------------
    reg [143:0] case_rows [0:16383];
    reg [159:0] case_expect [0:63];
    integer     case_row_count;
    integer     case_stream_count;

    task load_case(input [8*64-1:0] rows_file, input [8*64-1:0] expect_file);
        integer n;
        begin
            for (n = 0; n < 16384; n = n + 1)
                case_rows[n] = 144'd0;
            for (n = 0; n < 64; n = n + 1)
                case_expect[n] = 160'd0;
            $readmemh(rows_file, case_rows);
            $readmemh(expect_file, case_expect);
            case_row_count = 0;
            while (case_row_count < 16384 && case_rows[case_row_count] != 144'd0)
                case_row_count = case_row_count + 1;
            case_stream_count = 0;
            while (case_stream_count < 32 && case_expect[2*case_stream_count][159:128] != 32'd0)
                case_stream_count = case_stream_count + 1;
            if (case_row_count == 0 || case_stream_count == 0)
                fail("case file missing or empty");
            for (n = 0; n < case_row_count; n = n + 1)
                row_queue.push_back(case_rows[n]);
            $display("INFO case %0s: %0d rows, %0d streams", rows_file, case_row_count, case_stream_count);
        end
    endtask

    // Two words for each stream: {stream + 1, keys, exact, 0} and the XOR
    // of its keys
    task check_case_stream(input integer index, input [7:0] s);
        reg [31:0]  keys;
        reg         exact;
        reg [119:0] key_xor;
        begin
            keys = case_expect[2*index][127:96];
            exact = case_expect[2*index][88];
            key_xor = case_expect[2*index+1][119:0];
            if (u_score.stream_keys[s] != keys || u_score.stream_xor[s] != key_xor || u_score.stream_exact[s] != exact) begin
                $display("ERROR %0t stream %0d: bench saw %0d keys exact %0d, model %0d keys exact %0d",
                         $time, s, u_score.stream_keys[s], u_score.stream_exact[s], keys, exact);
                fail("input stream differs from the reference model");
            end
            if (exact && (u_score.stream_distinct[s] != keys || u_score.stream_out_xor[s] != key_xor))
                fail("stream within capacity did not emit exactly its keys once");
            if (!exact && u_score.stream_out_xor[s] != key_xor && u_score.stream_missing[s] == 0)
                fail("emitted keys differ from the reference model");
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    reg [31:0] value;
    reg [63:0] window_in;
    reg [63:0] window_final;
    reg [63:0] window_cycles;
    real       window_start;
    integer    streams;
    integer    p;
    integer    k;

    task run_workload;
        begin
            endless = 1'b1;
            wait_links_up(8'hFF, 20000);
            core_cycles(2000);

            // Every key is unique, so every key that the final set decides
            // misses exactly once and leaves exactly one beat with a key on
            // m_distinct (a key spilled because its write queue was full
            // leaves one there too). Distinct key beats therefore count the
            // final set's decisions; spill beats are evictions of older keys.
            window_start = $realtime;
            window_in = u_score.handshakes;
            window_final = u_score.distinct_beats;
            window_cycles = u_score.cycle;
            core_cycles(20000);
            window_in = u_score.handshakes - window_in;
            window_final = u_score.distinct_beats - window_final;
            window_cycles = u_score.cycle - window_cycles;
            $display("FIGURE rows_in_per_kcycle %0d", (window_in * 1000 + window_cycles / 2) / window_cycles);
            $display("FIGURE rows_final_per_kcycle %0d", (window_final * 1000 + window_cycles / 2) / window_cycles);
            $display("FIGURE window_start_ns %0d", $rtoi(window_start));
            $display("FIGURE window_end_ns %0d", $rtoi($realtime));
            if (window_in * 1000 < window_cycles * 999 || window_final * 1000 < window_cycles * 999)
                fail("sustained rate below one row per core cycle");

            endless_stop = 1'b1;
            wait_streams(1, 20000);
            settle_stream(2, 8'd0);
        end
    endtask

    task run_repeats;
        begin
            load_case("tests/cases/repeats_rows.hex", "tests/cases/repeats_expect.hex");
            wait_streams(case_stream_count, 60000);
            for (k = 0; k < case_stream_count; k = k + 1)
                check_case_stream(k, k);
            settle_stream(2, 8'd0);
        end
    endtask

    task run_backpressure;
        begin
            ready_mode = 2'd1;
            endless_gaps = 1'b1;
            repeat_percent = 10;
            queue_random_stream(3000, 1'b0);
            queue_random_stream(1200, 1'b1);
            queue_random_stream(600, 1'b0);
            wait_streams(3, 60000);
            settle_stream(2, 8'd0);
            ready_mode = 2'd0;
            endless_gaps = 1'b0;
            repeat_percent = 0;
        end
    endtask

    task check_routes(input integer unused);
        begin
            for (p = 0; p < 8; p = p + 1) begin
                if (link_key_rows[p] != dest_count[p]) begin
                    $display("ERROR %0t link %0d carried %0d key rows, %0d routed to it", $time, p, link_key_rows[p], dest_count[p]);
                    fail("rows on a link differ from the routing tables");
                end
            end
        end
    endtask

    task run_local;
        begin
            // every range to the local merge input
            reg_write(DEST0, 32'h88888888);
            reg_write(DEST1, 32'h00000008);
            reg_expect(DEST0, 32'hFFFFFFFF, 32'h88888888);
            wait_links_up(8'hFF, 20000);
            queue_random_stream(2500, 1'b0);
            wait_streams(1, 30000);
            settle_stream(2, 8'd0);
            check_routes(0);

            // destinations 9 to 15 act as 8
            reg_write(DEST0, 32'hFEDCBA98);
            reg_write(DEST1, 32'h0000000F);
            queue_random_stream(1500, 1'b1);
            wait_streams(2, 30000);
            settle_stream(2, 8'd0);
            check_routes(0);

            // uneven bounds and a permuted table
            reg_write(BOUND01, 32'h30000800);
            reg_write(BOUND23, 32'h60005000);
            reg_write(BOUND45, 32'h90007000);
            reg_write(BOUND67, 32'hF000C000);
            reg_write(DEST0, 32'h80123456);
            reg_write(DEST1, 32'h00000007);
            queue_random_stream(2500, 1'b0);
            wait_streams(3, 30000);
            settle_stream(2, 8'd0);
            check_routes(0);
            for (p = 0; p < 8; p = p + 1)
                if (dest_count[p] == 0)
                    fail("a link carried no rows with the permuted table");
        end
    endtask

    // Link 7 runs this many words late, so the next stream reaches the other
    // buffers before link 7 delivers its end marker. The delay must be set
    // before the link comes up, because an end that is up goes down after
    // 256 core cycles without a status block.
    localparam integer LATE_WORDS = 800;

    task run_streams;
        real       marker_time;
        reg [7:0]  first;
        reg [31:0] markers;
        begin
            extra_delay[7] = LATE_WORDS;
            first = u_score.in_stream;
            streams = u_score.streams_checked;
            markers = link_end_markers[7];
            load_case("tests/cases/streams_rows.hex", "tests/cases/streams_expect.hex");
            while (link_end_markers[7] == markers)
                core_cycles(1);
            marker_time = $realtime + LATE_WORDS * 1.2047;
            while (u_score.stream_keys[first + 8'd1] == 0)
                core_cycles(1);
            $display("INFO %0t first row of stream %0d accepted, %0.1f ns before link 7 delivers its end marker",
                     $time, first + 8'd1, marker_time - $realtime);
            if (marker_time - $realtime < 400.0)
                fail("the next stream did not start well before the late link's end marker");
            wait_streams(streams + case_stream_count, 80000);
            for (k = 0; k < case_stream_count; k = k + 1)
                check_case_stream(k, first + k[7:0]);
            settle_stream(2, 8'd0);
        end
    endtask

    task run_reset_each;
        begin
            wait_links_up(8'hFF, 20000);

            // ring reset in mid-traffic, access at the first edge it is out
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 800))
                core_cycles(1);
            @(posedge ring_clk);
            #1;
            pulse_ring_reset(RING_RESET_NS);
            ring_cycles(ring_release_wait);
            reg_expect(ID, 32'hFFFFFFFF, 32'h53485546);
            wait_streams(1, 30000);
            settle_stream(2, 8'd0);

            // receive reset of link 3
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 4000))
                core_cycles(1);
            pulse_rx_reset(3, LINK_RESET_NS);
            wait_streams(2, 40000);
            settle_stream(0, 8'h08);
            wait_links_up(8'hFF, 20000);

            // transmit reset of link 6
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 7000))
                core_cycles(1);
            pulse_tx_reset(6, LINK_RESET_NS);
            wait_streams(3, 40000);
            settle_stream(0, 8'h40);
            wait_links_up(8'hFF, 20000);

            // core reset, with a register write that meets its release and
            // rows waiting at the input for the first ready cycle
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 10000))
                core_cycles(1);
            fork
                pulse_core_reset(CORE_RESET_NS);
                begin
                    #(CORE_RESET_NS - 60.0);
                    ring_access_meeting_reset(32'h0BADF00D);
                end
            join
            flush_rows();
            queue_random_stream(2000, 1'b1);
            check_scratch_after_meeting(32'h0BADF00D);
            wait_streams(4, 40000);
            settle_stream(1, 8'd0);
        end
    endtask

    task run_reset_all;
        begin
            wait_links_up(8'hFF, 20000);
            queue_random_stream(1000, 1'b0);
            wait_streams(1, 30000);
            settle_stream(2, 8'd0);

            // all resets together at their minimum lengths, 0.13 ns after a
            // core_clk edge
            queue_random_stream(3000, 1'b0);
            while (u_score.rows_in < 1000 + 1500)
                core_cycles(1);
            #0.13;
            fork
                pulse_core_reset(CORE_RESET_NS);
                pulse_ring_reset(RING_RESET_NS);
                begin
                    rx_rst_n = 8'h00;
                    tx_rst_n = 8'h00;
                    #(LINK_RESET_NS);
                    rx_rst_n = 8'hFF;
                    tx_rst_n = 8'hFF;
                end
            join
            flush_rows();
            queue_random_stream(800, 1'b0);
            wait_streams(2, 30000);
            settle_stream(1, 8'd0);

            // link resets swept over the phases of the crossings: each link
            // starts its reset 0.61 ns later than the one before, against
            // clocks that all keep running
            queue_random_stream(3000, 1'b0);
            while (u_score.rows_in < 800 + 600)
                core_cycles(1);
            fork
                delayed_rx_reset(0, 0.00);
                delayed_rx_reset(1, 0.61);
                delayed_rx_reset(2, 1.22);
                delayed_rx_reset(3, 1.83);
                delayed_rx_reset(4, 2.44);
                delayed_rx_reset(5, 3.05);
                delayed_rx_reset(6, 3.66);
                delayed_rx_reset(7, 4.27);
            join
            #(20.0);
            @(posedge core_clk);
            fork
                delayed_tx_reset(0, 0.30);
                delayed_tx_reset(1, 0.87);
                delayed_tx_reset(2, 1.44);
                delayed_tx_reset(3, 2.01);
                delayed_tx_reset(4, 2.58);
                delayed_tx_reset(5, 3.15);
                delayed_tx_reset(6, 3.72);
                delayed_tx_reset(7, 4.29);
            join
            wait_streams(3, 40000);
            settle_stream(0, 8'hFF);

            // core reset alone, 0.62 ns after a core_clk edge, then ring
            // resets at four phases of ring_clk
            wait_links_up(8'hFF, 20000);
            queue_random_stream(2000, 1'b0);
            core_cycles(700);
            @(posedge core_clk);
            #0.62;
            pulse_core_reset(CORE_RESET_NS);
            flush_rows();
            queue_random_stream(400, 1'b1);
            for (k = 0; k < 4; k = k + 1) begin
                @(posedge ring_clk);
                #(0.5 + 2.4 * k);
                pulse_ring_reset(RING_RESET_NS);
                ring_cycles(ring_release_wait);
                reg_expect(ID, 32'hFFFFFFFF, 32'h53485546);
            end
            wait_streams(4, 30000);
            settle_stream(1, 8'd0);
        end
    endtask

    task run_reset_full;
        begin
            // receive reset with every buffer full: nothing may be lost. No
            // key goes to the local queue, which would stop the input after
            // a few rows, and link 1 takes range 8 as well.
            reg_write(DEST1, 32'h00000001);
            ready_mode = 2'd2;
            wait_links_up(8'hFF, 20000);
            queue_random_stream(4000, 1'b0);
            wait_input_idle(2000, 40000);
            $display("INFO %0t input stalled at %0d rows with both outputs held", $time, u_score.rows_in);
            pulse_rx_reset(1, LINK_RESET_NS);
            wait_links_up(8'h02, 20000);
            core_cycles(1000);
            ready_mode = 2'd0;
            wait_streams(1, 30000);
            settle_stream(1, 8'h02);
            reg_write(DEST1, 32'h00000008);

            // transmit reset of link 4 inside a frame
            queue_random_stream(3000, 1'b0);
            while (u_score.rows_in < 4000 + 1000)
                core_cycles(1);
            while (!link_frame_open[4])
                @(posedge tx_clk[4]);
            pulse_tx_reset(4, LINK_RESET_NS);
            wait_streams(2, 40000);
            settle_stream(0, 8'h10);

            // and a clean stream afterwards
            wait_links_up(8'hFF, 20000);
            queue_random_stream(1500, 1'b1);
            wait_streams(3, 30000);
            settle_stream(2, 8'd0);
        end
    endtask

    task run_crc;
        begin
            wait_links_up(8'hFF, 20000);
            queue_random_stream(3000, 1'b0);

            // a broken frame on link 2, a lost end marker on link 5, status
            // blocks on link 6 and random bits on link 1
            while (!(u_score.rows_in > 800))
                core_cycles(1);
            flip_data_req[2] = 8'd2;
            flip_status_req[6] = 8'd8;
            flip_random_req[1] = 8'd4;
            flip_marker_req[5] = 8'd1;
            wait_streams(1, 40000);
            if (flip_data_done[2] != 8'd2 || flip_marker_done[5] != 8'd1 || flip_status_done[6] != 8'd8)
                fail("bit errors were not all injected");
            settle_stream(0, 8'h24);
            reg_read(CRC_ERRORS, value);
            if (value[11:8] < 4'd2 || value[23:20] < 4'd1)
                fail("CRC_ERRORS did not count the aborted frames");
            reg_write(CRC_ERRORS, 32'd0);
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);

            // corrupted status blocks on an idle link, then a clean stream
            flip_status_req[3] = 8'd6;
            while (!(flip_status_done[3] == 8'd6))
                core_cycles(1);
            core_cycles(500);
            reg_read(LINK_ERROR, value);
            if (value != 32'd0)
                reg_write(LINK_ERROR, value);
            // Status blocks forged to say aligned, with the session's
            // epochs, a zero sequence number and a good check, reach every
            // link during that stream. An end that is up ignores them
            // (section 5.6), so nothing is lost and no error is set.
            wait_links_up(8'hFF, 20000);
            k = u_score.rows_in;
            queue_random_stream(2000, 1'b1);
            while (u_score.rows_in < k + 600)
                core_cycles(1);
            for (p = 0; p < 8; p = p + 1)
                forge_status_req[p] = 8'd3;
            wait_streams(2, 40000);
            for (p = 0; p < 8; p = p + 1)
                if (forge_status_done[p] != 8'd3)
                    fail("forged status blocks were not all sent");
            settle_stream(2, 8'd0);
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);
        end
    endtask

    task run_ring;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            // reset values, before any link is up
            reg_expect(ID, 32'hFFFFFFFF, 32'h53485546);
            reg_expect(LINK_STATUS, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(LINK_ENABLE, 32'hFFFFFFFF, 32'h000000FF);
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(BOUND01, 32'hFFFFFFFF, 32'h38E41C72);
            reg_expect(BOUND23, 32'hFFFFFFFF, 32'h71C85556);
            reg_expect(BOUND45, 32'hFFFFFFFF, 32'hAAAB8E39);
            reg_expect(BOUND67, 32'hFFFFFFFF, 32'hE38FC71D);
            reg_expect(DEST0, 32'hFFFFFFFF, 32'h76543210);
            reg_expect(DEST1, 32'hFFFFFFFF, 32'h00000008);
            reg_expect(ROWS_IN, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(ROWS_DISTINCT, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(ROWS_SPILL, 32'hFFFFFFFF, 32'h00000000);

            // read and write
            reg_write(SCRATCH, 32'hA5C3_0F96);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'hA5C30F96);
            reg_write(SCRATCH, 32'h5A3C_F069);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5A3CF069);
            reg_write(BOUND01, 32'h38E41C72);
            reg_expect(ID, 32'hFFFFFFFF, 32'h53485546);

            // no such register
            u_ring.access(1'b0, 8'h3C, 32'd0, status, data);
            if (status != 8'h03) fail("read of 0x3C is not answered with no such register");
            u_ring.access(1'b1, 8'hFC, 32'h12345678, status, data);
            if (status != 8'h03) fail("write of 0xFC is not answered with no such register");
            u_ring.access(1'b0, 8'h05, 32'd0, status, data);
            if (status != 8'h03) fail("read of 0x05 is not answered with no such register");

            // two requests back to back, each answered with its own data
            ring_two_check(1'b0, ID, 32'd0, 32'h53485546, 1'b0, SCRATCH, 32'd0, 32'h5A3CF069);
            ring_two_check(1'b0, SCRATCH, 32'd0, 32'h5A3CF069, 1'b0, ID, 32'd0, 32'h53485546);
            ring_two_check(1'b1, SCRATCH, 32'h0F1E2D3C, 32'h0F1E2D3C, 1'b0, DEST0, 32'd0, 32'h76543210);
            ring_two_check(1'b0, LINK_ENABLE, 32'd0, 32'h000000FF, 1'b1, SCRATCH, 32'h5A3CF069, 32'h5A3CF069);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5A3CF069);

            // requests for a later node and responses pass with hop count less one
            ring_pass_check({8'h83, 8'h04, 32'hDEADBEEF, 8'h00}, {8'h82, 8'h04, 32'hDEADBEEF, 8'h00});
            ring_pass_check({8'hC1, 8'h04, 32'h01020304, 8'h00}, {8'hC0, 8'h04, 32'h01020304, 8'h00});
            ring_pass_check({8'hA5, 8'h08, 32'h00000011, 8'h01}, {8'hA5, 8'h08, 32'h00000011, 8'h01});
            ring_pass_check({8'hE0, 8'h04, 32'h00000022, 8'h02}, {8'hE0, 8'h04, 32'h00000022, 8'h02});
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5A3CF069);

            // traffic, then LINK_ERROR by switching link 5 off under load
            wait_links_up(8'hFF, 20000);
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 1000))
                core_cycles(1);
            reg_write(LINK_ENABLE, 32'h000000DF);
            core_cycles(300);
            reg_expect(LINK_STATUS, 32'h00000020, 32'h00000000);
            reg_write(LINK_ENABLE, 32'h000000FF);
            wait_streams(1, 40000);
            reg_read(LINK_ERROR, value);
            if (value[5] == 1'b0)
                fail("link 5 went down from up without LINK_ERROR");
            u_score.unsettled_missing = 32'd0;
            // W1C: writing zeros clears nothing, writing ones clears
            if (value != 32'd0) begin
                reg_write(LINK_ERROR, 32'd0);
                reg_expect(LINK_ERROR, 32'hFFFFFFFF, value);
                reg_write(LINK_ERROR, value);
            end
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);

            // ring reset in the middle of a write, with traffic running
            wait_links_up(8'hFF, 20000);
            queue_random_stream(3000, 1'b0);
            while (!(u_score.rows_in > 3000 + 800))
                core_cycles(1);
            fork
                u_ring.send_packet({8'hC0, SCRATCH, 32'h11112222, 8'h00});
                begin
                    ring_cycles(4);
                    #1;
                    pulse_ring_reset(RING_RESET_NS);
                end
            join
            ring_cycles(ring_release_wait);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5A3CF069);
            reg_expect(LINK_ENABLE, 32'hFFFFFFFF, 32'h000000FF);
            reg_expect(DEST0, 32'hFFFFFFFF, 32'h76543210);
            wait_streams(2, 40000);
            settle_stream(2, 8'd0);
            check_counters();

            // core reset during a write: error status and nothing written
            fork
                u_ring.access(1'b1, SCRATCH, 32'h33334444, status, data);
                begin
                    ring_cycles(3);
                    pulse_core_reset(CORE_RESET_NS);
                end
            join
            if (status != 8'h02) begin
                $display("ERROR %0t write during a core reset gave status 0x%h", $time, status);
                fail("write during a core reset not answered with error");
            end
            ring_cycles(4);
            reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h00000000);
            reg_expect(LINK_ENABLE, 32'hFFFFFFFF, 32'h000000FF);
            queue_random_stream(500, 1'b1);
            wait_streams(3, 30000);
            settle_stream(1, 8'd0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Keys with a chosen local-set index and final-set bank (section 4.6)
    // ------------------------------------------------------------------------
    function [119:0] indexed_key(input [9:0] lidx, input [1:0] fbank);
        reg [119:0] key;
        begin
            key = random_key(0);
            key[35:34] = fbank ^ key[75:74] ^ key[115:114];
            key[25:16] = lidx ^ key[65:56] ^ key[105:96];
            indexed_key = key;
        end
    endfunction

    function [143:0] key_row(input [119:0] key, input [14:0] gap, input last);
        begin
            key_row = {gap, last, 1'b0, key_flags(key), key};
        end
    endfunction

    reg [119:0] filter_keys [0:511];
    integer     filter_order [0:511];
    integer     filter_unique [0:8];
    reg [31:0]  filter_base [0:7];
    reg [31:0]  stale_base;

    task run_filter;
        integer n;
        integer other;
        integer swap;
        reg [3:0] d;
        begin
            wait_links_up(8'hFF, 20000);

            // Local set. Each key has its own local-set index, and the pairs
            // of indices that differ in bit 0 are used next to each other, so
            // the set holds every key to the end of the stream and a key
            // crosses its link once however often it repeats. The first pass
            // is spaced so that no local write queue fills (section 4.5).
            for (n = 0; n < 9; n = n + 1)
                filter_unique[n] = 0;
            for (p = 0; p < 8; p = p + 1)
                filter_base[p] = link_key_rows[p];
            for (n = 0; n < 512; n = n + 1) begin
                filter_keys[n] = indexed_key({n[2:1], n[8:3], 1'b0, n[0]}, next_random(0) % 4);
                filter_order[n] = n;
                d = destination_of(filter_keys[n]);
                filter_unique[d] = filter_unique[d] + 1;
            end
            for (n = 0; n < 512; n = n + 1) begin
                row_queue.push_back(key_row(filter_keys[n], 15'd3, 1'b0));
                if (n % 8 == 5)
                    row_queue.push_back(key_row(filter_keys[n], 15'd0, 1'b0));
            end
            for (n = 511; n > 0; n = n - 1) begin
                other = next_random(0) % (n + 1);
                swap = filter_order[n];
                filter_order[n] = filter_order[other];
                filter_order[other] = swap;
            end
            for (n = 0; n < 512; n = n + 1)
                row_queue.push_back(key_row(filter_keys[filter_order[n]], 15'd0, 1'b0));
            for (n = 0; n < 512; n = n + 1)
                row_queue.push_back(key_row(filter_keys[n], 15'd0, n == 511));
            wait_streams(1, 30000);
            settle_stream(2, 8'd0);
            for (p = 0; p < 8; p = p + 1) begin
                if (link_key_rows[p] - filter_base[p] != filter_unique[p]) begin
                    $display("ERROR %0t link %0d carried %0d key rows for %0d keys held by the local set",
                             $time, p, link_key_rows[p] - filter_base[p], filter_unique[p]);
                    fail("a repeat of a key that the local set holds crossed a link");
                end
            end

            // Final-set write queue at a stream end. Both outputs are held
            // while a stream of keys of final-set bank 2 fills the receive
            // buffer of link 1, which takes every range, so on release the
            // merge decides them back to back and the stream ends with the
            // bank's write queue full. The next stream repeats the keys, and
            // each must be emitted again.
            reg_write(DEST0, 32'h11111111);
            reg_write(DEST1, 32'h00000001);
            ready_mode = 2'd2;
            for (n = 0; n < 200; n = n + 1) begin
                filter_keys[n] = indexed_key(next_random(0) % 1024, 2'd2);
                row_queue.push_back(key_row(filter_keys[n], 15'd0, 1'b0));
            end
            row_queue.push_back({15'd0, 1'b1, 1'b1, 127'd0});
            wait_input_idle(1000, 20000);
            core_cycles(1000);
            ready_mode = 2'd0;
            wait_streams(2, 20000);
            settle_stream(1, 8'd0);
            for (n = 0; n < 200; n = n + 1)
                row_queue.push_back(key_row(filter_keys[n], 15'd0, n == 199));
            wait_streams(3, 20000);
            settle_stream(1, 8'd0);
            reg_write(DEST0, 32'h76543210);
            reg_write(DEST1, 32'h00000008);

            // Markers lost at the head of a backlog. Eight equal ranges go
            // to the eight links, and with the outputs held every receive
            // buffer fills, so the tail of a stream, its marker, an empty
            // stream's marker and the next stream's rows wait in each
            // transmit buffer and leave as frames that follow each other
            // closely. Link 4 loses both marker frames to a broken CRC-32,
            // so the next start block finds two markers missing and
            // resynchronises (section 5.9). Link 5 loses only the empty
            // stream's marker, which the start block of the next frame must
            // insert ahead of its rows. No row of the third stream may be
            // committed ahead of the markers. +lose_two=5 makes link 5 lose
            // both as well.
            reg_write(BOUND01, 32'h20000000);
            reg_write(BOUND23, 32'h60004000);
            reg_write(BOUND45, 32'hA0008000);
            reg_write(BOUND67, 32'hE000C000);
            reg_write(DEST0, 32'h65432100);
            reg_write(DEST1, 32'h00000007);
            ready_mode = 2'd2;
            queue_random_stream(2400, 1'b0);
            queue_random_stream(1, 1'b1);
            queue_random_stream(600, 1'b1);
            wait_input_idle(2000, 30000);
            flip_term_req[4] = 8'd2;
            k = link_end_markers[5];
            if ($test$plusargs("lose_two=5"))
                flip_term_req[5] = 8'd2;
            ready_mode = 2'd0;
            if (!$test$plusargs("lose_two=5")) begin
                while (link_end_markers[5] == k)
                    @(posedge tx_clk[5]);
                flip_term_req[5] = 8'd1;
            end
            for (p = 0; p < 8; p = p + 1)
                filter_base[p] = link_restarts[p];
            wait_streams(6, 30000);
            settle_stream(0, 8'h30);
            if (flip_term_done[5] != flip_term_req[5] || flip_term_done[4] != 8'd2)
                fail("marker frames on links 4 and 5 were not broken");
            check_no_restart(8'hFF);
            reg_write(BOUND01, 32'h38E41C72);
            reg_write(BOUND23, 32'h71C85556);
            reg_write(BOUND45, 32'hAAAB8E39);
            reg_write(BOUND67, 32'hE38FC71D);
            reg_write(DEST0, 32'h76543210);
            reg_write(DEST1, 32'h00000008);

            // Two frames that end with a marker fail their CRC-32 on link 3,
            // in two streams. Each marker is inserted, and the count of
            // markers written must not take the aborted one.
            for (k = 0; k < 2; k = k + 1) begin
                wait_links_up(8'hFF, 20000);
                flip_term_req[3] = k + 1;
                queue_random_stream(1000, 1'b0);
                wait_streams(7 + k, 30000);
                settle_stream(0, 8'h08);
            end
            if (flip_term_done[3] != 8'd2)
                fail("frames on link 3 were not broken");

            // Marker frames lost between frames that follow each other
            // closely. Links 4 and 5 are disabled while the tail of a
            // stream, an empty stream and the next stream wait in their
            // transmit buffers, so once enabled they send full frames back
            // to back, with no status block checked between them. One bit
            // of the descrambled CRC-32 is broken, so no later block is hit.
            // Link 4 loses both marker frames, so the next start block finds
            // two missing and resynchronises. Link 5 loses the first, which
            // the start block of the empty stream's frame must insert, or
            // with +lose_two=5 both, and resynchronises as link 4 does.
            // Neither link may go down. Range 8 goes to link 1, so that the
            // local queue cannot stop the input.
            //
            // In the second round the peer sends one more status block ahead
            // of some frames (section 5.4), so that their start blocks and
            // the high halves of their rows come first in their pairs. Link 5
            // moves the empty stream's frame and the next one. The first
            // carries the previous session's epoch and must be ignored
            // (section 5.8), so its marker is lost and the start block of the
            // next frame must insert it ahead of that frame's rows. The status
            // blocks between the two say aligned, so no status block can
            // insert the marker first. Link 6
            // gives its first frame the previous epoch too, and exactly its
            // keys must be missing. No frame is aborted, no other link sets
            // its error, and no link goes down.
            reg_write(DEST1, 32'h00000001);
            for (k = 0; k < 2; k = k + 1) begin
                wait_links_up(8'hFF, 20000);
                reg_write(LINK_ENABLE, 32'h000000CF);
                value = 32'h30;
                while ((value & 32'h30) != 32'd0)
                    reg_read(LINK_STATUS, value);
                core_cycles(300);
                reg_write(LINK_ERROR, 32'h30);
                reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);
                for (p = 0; p < 8; p = p + 1)
                    filter_base[p] = link_restarts[p];
                streams = u_score.streams_checked;
                if (k == 1) begin
                    for (p = 0; p < 8; p = p + 1)
                        shift_req[p] = shift_done[p] + (p == 3 ? 8'd3 : 8'd2);
                    stale_req[6] = stale_done[6] + 8'd1;
                    stale_base = link_stale_rows[6];
                    shift_req[5] = shift_done[5] + 8'd1;
                    stale_req[5] = stale_done[5] + 8'd1;
                    shift_length[5] = 4'd2;
                    shift_after_marker[5] = 1'b1;
                    hush_req[5] = hush_done[5] + 8'd1;
                end
                queue_random_stream(700, 1'b0);
                queue_random_stream(1, 1'b1);
                queue_random_stream(700, 1'b1);
                wait_input_idle(1000, 20000);
                reg_write(CRC_ERRORS, 32'd0);
                if (k == 0) begin
                    forge_term_req[4] = 8'd2;
                    forge_term_req[5] = $test$plusargs("lose_two=5") ? 8'd2 : 8'd1;
                end
                reg_write(LINK_ENABLE, 32'h000000FF);
                wait_streams(streams + 3, 30000);
                if (k == 1) begin
                    for (p = 0; p < 8; p = p + 1)
                        if (shift_done[p] != shift_req[p] || stale_done[p] != stale_req[p])
                            fail("frames were not all moved");
                    if (hush_done[5] != hush_req[5])
                        fail("status blocks after the ignored frame on link 5 were not forged");
                    if (link_stale_rows[6] == stale_base)
                        fail("the frame of another session on link 6 carried no key");
                    if (u_score.unsettled_missing != link_stale_rows[6] - stale_base) begin
                        $display("ERROR %0t %0d keys missing, %0d in the frame of another session",
                                 $time, u_score.unsettled_missing, link_stale_rows[6] - stale_base);
                        fail("keys lost other than those of the ignored frame");
                    end
                    reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'h00000060);
                    shift_after_marker[5] = 1'b0;
                    shift_length[5] = 4'd1;
                end
                settle_stream(0, k == 0 ? 8'h30 : 8'h60);
                if (forge_term_done[4] != forge_term_req[4] || forge_term_done[5] != forge_term_req[5])
                    fail("marker frames on links 4 and 5 were not broken");
                check_no_restart(8'hFF);

                // Aborted frames (section 5.9): link 4 the two lost ones and
                // the frame of the start block that resynchronises, link 5
                // only the lost one, since the next frame takes its marker
                reg_expect(CRC_ERRORS, k == 0 ? 32'h00FF0000 : 32'hFFFFFFFF,
                           k == 0 ? ($test$plusargs("lose_two=5") ? 32'h00330000 : 32'h00130000) : 32'd0);
            end
            reg_write(DEST1, 32'h00000008);
        end
    endtask

    // No link in the mask went down since filter_base was taken: the epoch
    // in its status blocks has not moved
    task check_no_restart(input [7:0] links);
        begin
            for (p = 0; p < 8; p = p + 1) begin
                if (links[p] && link_restarts[p] != filter_base[p]) begin
                    $display("ERROR %0t link %0d went down %0d times", $time, p, link_restarts[p] - filter_base[p]);
                    fail("a link went down without a cause");
                end
            end
        end
    endtask

    task ring_two_check(input write0, input [7:0] address0, input [31:0] wdata0, input [31:0] expect0,
                        input write1, input [7:0] address1, input [31:0] wdata1, input [31:0] expect1);
        reg [7:0]  status0;
        reg [7:0]  status1;
        reg [31:0] data0;
        reg [31:0] data1;
        begin
            u_ring.access_two(write0, address0, wdata0, write1, address1, wdata1, status0, data0, status1, data1);
            if (status0 != 8'h01 || data0 != expect0 || status1 != 8'h01 || data1 != expect1) begin
                $display("ERROR %0t back-to-back accesses of 0x%h and 0x%h gave status 0x%h data 0x%h, status 0x%h data 0x%h",
                         $time, address0, address1, status0, data0, status1, data1);
                fail("two requests back to back not both served");
            end
        end
    endtask

    task ring_pass_check(input [55:0] sent, input [55:0] expected);
        begin
            u_ring.packet_rd = u_ring.packet_wr;
            u_ring.send_packet(sent);
            ring_cycles(12);
            if (u_ring.packet_rd == u_ring.packet_wr) begin
                fail("packet for another node did not pass");
            end else if (u_ring.packet[u_ring.packet_rd % 64] != expected) begin
                $display("ERROR %0t packet %h left as %h, expected %h", $time, sent, u_ring.packet[u_ring.packet_rd % 64], expected);
                fail("packet for another node changed");
            end
            u_ring.packet_rd = u_ring.packet_wr;
        end
    endtask

    // ------------------------------------------------------------------------
    // Block lock and alignment after random words
    // ------------------------------------------------------------------------
    // Every lane of every link carries random words for 300 ns or more, so
    // every link goes down, and clean blocks start right after a marker. A
    // lane locks within 65 slips and 64 valid headers, far inside the 511
    // blocks before the next marker, so that marker must align the link.
    // The DUT shows it aligned in its next status block, so half a marker
    // period is a wide bound that still tells the next marker from a later
    // one. Each round gives every lane a new delay of 0 to 31 bits, which
    // moves the block boundary within its words, so one round already tries
    // 32 lanes and 8 links.

    // 1,056 words of the slowest tx_clk
    localparam real    MARKER_PERIOD_NS = 1056 * 1.2048;
    localparam integer RELOCK_ROUNDS    = 1;

    reg [31:0] relock_base [0:7];

    initial begin
        garble = 8'd0;
        for (integer link = 0; link < 8; link = link + 1)
            bit_delay[link] = 20'd0;
    end

    task run_relock;
        integer round;
        integer lane;
        reg     waiting;
        real    start;
        real    clean_to_marker;
        real    marker_to_state;
        begin
            wait_links_up(8'hFF, 20000);

            for (round = 0; round < RELOCK_ROUNDS; round = round + 1) begin
                // A lane at 8 words of skew gets no bit delay, so that no two
                // lanes differ by more than the 8 words the deskew FIFOs absorb
                for (p = 0; p < 8; p = p + 1) begin
                    relock_base[p] = link_restarts[p];
                    for (lane = 0; lane < 4; lane = lane + 1)
                        bit_delay[p][5*lane +: 5] = lane_skew[p][8*lane +: 8] >= 8'd8 ? 5'd0 : next_random(0) % 32;
                end

                // random words, then each link resumes at its next marker
                garble = 8'hFF;
                #(300.0);
                for (p = 0; p < 8; p = p + 1) begin
                    #(next_random(0) % 40);
                    garble[p] = 1'b0;
                end

                start = $realtime;
                waiting = 1'b1;
                while (waiting && $realtime - start < 4 * MARKER_PERIOD_NS) begin
                    core_cycles(16);
                    waiting = 1'b0;
                    for (p = 0; p < 8; p = p + 1)
                        if (relock_state_ps[p] == 64'd0)
                            waiting = 1'b1;
                end

                // aligned at the first marker after the clean blocks
                for (p = 0; p < 8; p = p + 1) begin
                    if (link_restarts[p] == relock_base[p])
                        fail("random words on every lane did not take the link down");
                    if (relock_marker_ps[p] == 64'd0 || relock_state_ps[p] == 64'd0) begin
                        $display("ERROR %0t link %0d round %0d: no status block aligned or up within %0.1f ns",
                                 $time, p, round, 4 * MARKER_PERIOD_NS);
                        fail("link did not align after clean blocks");
                    end else begin
                        clean_to_marker = $signed(relock_marker_ps[p] - relock_clean_ps[p]) / 1000.0;
                        marker_to_state = $signed(relock_state_ps[p] - relock_marker_ps[p]) / 1000.0;
                        $display("INFO %0t link %0d round %0d: lane bit delays %0d %0d %0d %0d, next marker %0.1f ns after the clean blocks start, aligned %0.1f ns after it",
                                 $time, p, round, bit_delay[p][4:0], bit_delay[p][9:5], bit_delay[p][14:10], bit_delay[p][19:15],
                                 clean_to_marker, marker_to_state);
                        if (marker_to_state > MARKER_PERIOD_NS / 2) begin
                            $display("ERROR %0t link %0d round %0d: aligned at marker %0d after the clean blocks start, not at marker 1",
                                     $time, p, round, 1 + $rtoi(marker_to_state / MARKER_PERIOD_NS + 0.5));
                            fail("link not aligned by the first marker after clean blocks");
                        end
                    end
                end

                // up again, and no lane loses lock or alignment afterwards
                wait_links_up(8'hFF, 10000);
                reg_write(LINK_ERROR, 32'h000000FF);
                core_cycles(3 * 1300);
                reg_read(LINK_ERROR, value);
                if (value != 32'd0) begin
                    $display("ERROR %0t LINK_ERROR 0x%h within %0d ns after the links came up again", $time, value, 3 * 1300);
                    fail("a link went down again after its relock");
                end
                reg_expect(LINK_STATUS, 32'h0000FFFF, 32'h0000FFFF);
                for (p = 0; p < 8; p = p + 1) begin
                    if (link_restarts[p] != relock_base[p] + 1) begin
                        $display("ERROR %0t link %0d went down %0d times in round %0d", $time, p, link_restarts[p] - relock_base[p], round);
                        fail("a link went down again after its relock");
                    end
                end
            end

            // every link still carries rows
            queue_random_stream(1500, 1'b1);
            wait_streams(u_score.streams_checked + 1, 20000);
            settle_stream(2, 8'd0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register accesses cut by a core reset
    // ------------------------------------------------------------------------
    // Each step sends one access with hop count zero and moves an edge of
    // core_rst_n one ring_clk cycle later against it, at a random phase
    // within the cycle. The edges cover the 12 ring_clk cycles after the
    // node takes the header, in which either answer is allowed (section
    // 7.2), and so cross the access. The answer is 0x02, or 0x01 with the
    // register's value. A write is applied exactly when it is answered 0x01,
    // which shows after a rising edge. After a falling edge the reset clears
    // the register either way, so it must read its reset value.
    localparam integer SWEEP_FIRST = 2;
    localparam integer SWEEP_LAST  = 14;

    task ring_reset_step(input write, input rising, input integer step, output [7:0] status);
        reg [7:0]  address;
        reg [31:0] wdata;
        reg [31:0] data;
        real       phase_ns;
        real       edge_ns;
        begin
            address = write ? SCRATCH : LINK_ENABLE;
            wdata = write ? {8'hC0 ^ step[7:0], 8'h5A, 8'hA5, 7'd0, rising} : 32'd0;
            phase_ns = 0.5 + (next_random(0) % 81) / 10.0;

            // Counted from the edge below, the node takes the header at the
            // second edge, and a reset that falls there rises 16 cycles later
            edge_ns = (rising ? 14 - step : step - 2) * (ring_period_fs / 1.0e6) + phase_ns;
            @(posedge u_ring.ring_clk);
            fork
                begin
                    if (!rising)
                        ring_cycles(step);
                    #(phase_ns);
                    pulse_core_reset(CORE_RESET_NS);
                end
                begin
                    if (rising)
                        ring_cycles(step);
                    u_ring.access(write, address, wdata, status, data);
                end
            join
            ring_cycles(3);

            if (status != 8'h01 && status != 8'h02) begin
                $display("ERROR %0t %0s of 0x%h with core_rst_n %0s %0.1f ns after the node took its header gave status 0x%h",
                         $time, write ? "write" : "read", address, rising ? "rising" : "falling", edge_ns, status);
                fail("access meeting a core reset not answered 0x01 or 0x02");
            end
            if (!write && status == 8'h01 && data != 32'h000000FF) begin
                $display("ERROR %0t read of 0x%h with core_rst_n %0s %0.1f ns after the node took its header gave status 0x01 data 0x%h, expected 0x02 or 0x01 with 0x000000ff",
                         $time, address, rising ? "rising" : "falling", edge_ns, data);
                fail("read meeting a core reset answered 0x01 without the register's value");
            end
            if (write) begin
                reg_read(SCRATCH, data);
                if (data != (rising && status == 8'h01 ? wdata : 32'd0)) begin
                    $display("ERROR %0t write of 0x%h with core_rst_n %0s %0.1f ns after the node took its header gave status 0x%h, SCRATCH reads 0x%h",
                             $time, wdata, rising ? "rising" : "falling", edge_ns, status, data);
                    fail("write meeting a core reset applied against its status");
                end
            end
        end
    endtask

    task run_ring_reset;
        integer write;
        integer rising;
        integer step;
        reg [7:0] status;
        reg [1:0] statuses_seen;
        string    line;
        begin
            for (rising = 0; rising < 2; rising = rising + 1) begin
                for (write = 0; write < 2; write = write + 1) begin
                    statuses_seen = 2'b00;
                    line = "";
                    for (step = SWEEP_FIRST; step <= SWEEP_LAST; step = step + 1) begin
                        ring_reset_step(write[0], rising[0], step, status);
                        if (status == 8'h01) statuses_seen[0] = 1'b1;
                        if (status == 8'h02) statuses_seen[1] = 1'b1;
                        line = $sformatf("%0s %h", line, status);
                    end
                    $display("INFO %0t %0s with core_rst_n %0s from %0d to %0d ring cycles after the header:%0s",
                             $time, write ? "writes" : "reads", rising ? "rising" : "falling",
                             rising ? 14 - SWEEP_FIRST : SWEEP_FIRST - 2, rising ? 14 - SWEEP_LAST : SWEEP_LAST - 2, line);
                    if (statuses_seen != 2'b11)
                        fail("reset sweep did not cross the access window");
                end
            end
            reg_expect(LINK_ENABLE, 32'hFFFFFFFF, 32'h000000FF);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame decoder: blocks that meet in one decoder step
    // ------------------------------------------------------------------------
    localparam SPLICE_LINK = 2;
    localparam BEHIND_LINK = 5;

    reg [31:0] decode_restarts;
    integer    decode_wait;
    integer    decode_first;
    integer    decode_last;

    // +decode_variant=N runs variant N alone
    task decode_variants;
        begin
            decode_first = 0;
            decode_last = 1;
            if ($value$plusargs("decode_variant=%d", decode_first))
                decode_last = decode_first;
        end
    endtask

    // A start block that follows a frame whose terminate block was lost ends
    // that frame as aborted (section 5.8). The frame is counted in
    // CRC_ERRORS and LINK_ERROR, none of its keys leaves, every other key of
    // the stream does, and the link stays up. The start block comes second
    // in its decoder step, beside the last row's high half, then first.
    task run_decode_frames;
        integer variant;
        integer n;
        begin
            decode_variants();
            for (variant = decode_first; variant <= decode_last; variant = variant + 1) begin
                wait_links_up(8'hFF, 20000);
                reg_write(CRC_ERRORS, 32'd0);
                decode_restarts = link_restarts[SPLICE_LINK];
                streams = u_score.streams_checked;
                k = u_score.rows_in;
                queue_random_stream(2000, 1'b0);
                while (u_score.rows_in < k + 600)
                    core_cycles(1);

                g_link[SPLICE_LINK].u_link.splice_first = variant == 1;
                g_link[SPLICE_LINK].u_link.splice_req = g_link[SPLICE_LINK].u_link.splice_done + 8'd1;
                decode_wait = 0;
                while (g_link[SPLICE_LINK].u_link.splice_done != g_link[SPLICE_LINK].u_link.splice_req && decode_wait < 3000) begin
                    core_cycles(1);
                    decode_wait = decode_wait + 1;
                end
                if (g_link[SPLICE_LINK].u_link.splice_done != g_link[SPLICE_LINK].u_link.splice_req) begin
                    fail("no frame lost its terminate block");
                end else begin
                    u_score.discarded.delete();
                    for (n = 0; n < g_link[SPLICE_LINK].u_link.splice_rows; n = n + 1)
                        u_score.discarded[g_link[SPLICE_LINK].u_link.splice_keys[n]] = 1'b1;
                    $display("INFO %0t link %0d: frame of %0d rows without its terminate block, the next start block %0s in its decoder step",
                             $time, SPLICE_LINK, g_link[SPLICE_LINK].u_link.splice_rows, variant == 1 ? "first" : "second");
                end

                wait_streams(streams + 1, 30000);
                if (u_score.unsettled_missing != g_link[SPLICE_LINK].u_link.splice_rows) begin
                    $display("ERROR %0t %0d keys missing, %0d in the frame without its terminate block",
                             $time, u_score.unsettled_missing, g_link[SPLICE_LINK].u_link.splice_rows);
                    fail("keys missing other than those of the aborted frame");
                end
                reg_read(CRC_ERRORS, value);
                if (value != 32'd1 << (4 * SPLICE_LINK)) begin
                    $display("ERROR %0t CRC_ERRORS 0x%h, expected 0x%h", $time, value, 32'd1 << (4 * SPLICE_LINK));
                    fail("CRC_ERRORS does not count exactly the frame ended by a start block");
                end
                reg_read(LINK_ERROR, value);
                if (value != 32'd1 << SPLICE_LINK) begin
                    $display("ERROR %0t LINK_ERROR 0x%h, expected 0x%h", $time, value, 32'd1 << SPLICE_LINK);
                    fail("LINK_ERROR does not show exactly the link of the aborted frame");
                end
                settle_stream(0, 8'd1 << SPLICE_LINK);
                if (link_restarts[SPLICE_LINK] != decode_restarts)
                    fail("link went down at a start block that ends a frame");
            end
            u_score.discarded.delete();
        end
    endtask

    // A status block of the session whose sequence number is behind
    // accounted takes the link down with its error set (section 5.8). The
    // link is idle, so the block shares its decoder step with another status
    // block, as the first of the two, then as the second. The restart shows
    // in the epoch of the link's own status blocks, and LINK_STATUS is read
    // at once, well within the 64 core cycles that the end stays down.
    task run_decode_status;
        integer variant;
        begin
            decode_variants();
            for (variant = decode_first; variant <= decode_last; variant = variant + 1) begin
                wait_links_up(8'hFF, 20000);
                queue_random_stream(600, 1'b1);
                wait_streams(u_score.streams_checked + 1, 20000);
                settle_stream(2, 8'd0);
                reg_write(CRC_ERRORS, 32'd0);
                core_cycles(200);

                decode_restarts = link_restarts[BEHIND_LINK];
                g_link[BEHIND_LINK].u_link.behind_second = variant == 1;
                g_link[BEHIND_LINK].u_link.behind_req = g_link[BEHIND_LINK].u_link.behind_done + 8'd1;
                decode_wait = 0;
                while (link_restarts[BEHIND_LINK] == decode_restarts && decode_wait < 2000) begin
                    core_cycles(1);
                    decode_wait = decode_wait + 1;
                end
                if (g_link[BEHIND_LINK].u_link.behind_done != g_link[BEHIND_LINK].u_link.behind_req) begin
                    fail("status block with its sequence number behind was not sent");
                end else if (!g_link[BEHIND_LINK].u_link.behind_partner) begin
                    fail("status block with its sequence number behind had no status block beside it");
                end
                if (link_restarts[BEHIND_LINK] == decode_restarts) begin
                    $display("ERROR %0t link %0d up %0d cycles after a status block with its sequence number behind, %0s in its decoder step",
                             $time, BEHIND_LINK, decode_wait, variant == 1 ? "second" : "first");
                    fail("link stayed up after a sequence number behind accounted");
                end else begin
                    reg_read(LINK_STATUS, value);
                    $display("INFO %0t link %0d restarted, LINK_STATUS 0x%h", $time, BEHIND_LINK, value);
                    if (value[BEHIND_LINK]) begin
                        $display("ERROR %0t LINK_STATUS 0x%h shows link %0d up while it restarts", $time, value, BEHIND_LINK);
                        fail("LINK_STATUS shows the link up after a sequence number behind accounted");
                    end
                end
                reg_read(LINK_ERROR, value);
                if (value != 32'd1 << BEHIND_LINK) begin
                    $display("ERROR %0t LINK_ERROR 0x%h, expected 0x%h", $time, value, 32'd1 << BEHIND_LINK);
                    fail("LINK_ERROR not set by a sequence number behind accounted");
                end
                reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);
                if (value != 32'd0)
                    reg_write(LINK_ERROR, value);
            end

            // the link carries a whole stream again
            wait_links_up(8'hFF, 20000);
            queue_random_stream(600, 1'b1);
            wait_streams(u_score.streams_checked + 1, 20000);
            settle_stream(2, 8'd0);
        end
    endtask

    // Marker frames of empty streams on link 5, whose peer loses all but the
    // second whole. The second frame's start block inserts the first marker,
    // and the start block of the next frame follows that frame's terminate
    // block in the next decoder step. Once the second frame's two markers are
    // counted it finds the others missing, so it resynchronises (section
    // 5.9): its own frame is discarded as an aborted frame, and the markers
    // are written before any later row. CRC_ERRORS counts that frame alone,
    // LINK_ERROR shows the link alone, and the link stays up.
    //
    // Spaced, there are four marker frames, two markers are missing, and link
    // 5's next row comes 120 rows later, so no start block waits through the
    // resynchronisation. Followed, the next frame's start block reaches the
    // decoder as the resynchronisation begins, waits for the two markers,
    // and its frame is committed. Bounded, there are eight marker frames, so
    // six markers are missing, more than the four-cycle wait covers (section
    // 5.5). That start block is ignored with its frame, which is not an
    // aborted frame, and the next row comes 120 rows later. Exactly the keys
    // of the discarded and ignored frames are missing. A wait held for every
    // marker would overflow the deskew FIFO of the link's lane at 0 words of
    // skew, since another lane is at the largest skew.
    //
    // Two cases run on link 0. Three missing is the followed case with five
    // marker frames, the most that the four-cycle wait covers, so the next
    // frame is committed. Open keeps the first frame instead, of one key
    // row, and loses its terminate block and the marker frame after it. The
    // next start block ends the open frame and finds one marker missing,
    // which it cannot write, so it resynchronises. Both frames are aborted,
    // the open frame's row is never committed, and the marker goes ahead of
    // every later row.
    localparam LOSE_LINK        = 5;
    localparam MARKERS_SPACED   = 0;
    localparam MARKERS_FOLLOWED = 1;
    localparam MARKERS_BOUNDED  = 2;
    localparam MARKERS_THREE    = 3;
    localparam MARKERS_OPEN     = 4;

    task queue_link_keys(input integer link, input on_link, input integer count);
        integer     n;
        reg [119:0] key;
        begin
            for (n = 0; n < count; n = n + 1) begin
                key = random_key(0);
                while ((destination_of(key) == link) != on_link)
                    key = random_key(0);
                row_queue.push_back(key_row(key, 15'd0, 1'b0));
            end
        end
    endtask

    // Link model controls for the marker losses, on links 0 and 5
    reg         lose_pending;
    reg         lose_tracking;
    reg         lose_spoiled;
    integer     lose_row_count;
    integer     follow_row_count;
    integer     open_row_count;
    reg [119:0] lose_key_copy [0:15];
    reg [119:0] follow_key_copy [0:15];
    reg [119:0] open_key_copy [0:15];

    task lose_arm(input integer link, input integer frames, input follow, input open);
        begin
            case (link)
                0: begin
                    g_link[0].u_link.lose_frames = frames;
                    g_link[0].u_link.lose_follow = follow;
                    g_link[0].u_link.lose_open = open;
                    g_link[0].u_link.lose_req = g_link[0].u_link.lose_done + 8'd1;
                end
                5: begin
                    g_link[5].u_link.lose_frames = frames;
                    g_link[5].u_link.lose_follow = follow;
                    g_link[5].u_link.lose_open = open;
                    g_link[5].u_link.lose_req = g_link[5].u_link.lose_done + 8'd1;
                end
                default: fail("no marker loss on this link");
            endcase
        end
    endtask

    task lose_read(input integer link);
        integer n;
        begin
            case (link)
                0: begin
                    lose_pending = g_link[0].u_link.lose_done != g_link[0].u_link.lose_req;
                    lose_tracking = g_link[0].u_link.lose_track || g_link[0].u_link.follow_track;
                    lose_spoiled = g_link[0].u_link.lose_spoiled;
                    lose_row_count = g_link[0].u_link.lose_rows;
                    follow_row_count = g_link[0].u_link.follow_rows;
                    open_row_count = g_link[0].u_link.open_rows;
                    for (n = 0; n < 16; n = n + 1) begin
                        lose_key_copy[n] = g_link[0].u_link.lose_keys[n];
                        follow_key_copy[n] = g_link[0].u_link.follow_keys[n];
                        open_key_copy[n] = g_link[0].u_link.open_keys[n];
                    end
                end
                default: begin
                    lose_pending = g_link[5].u_link.lose_done != g_link[5].u_link.lose_req;
                    lose_tracking = g_link[5].u_link.lose_track || g_link[5].u_link.follow_track;
                    lose_spoiled = g_link[5].u_link.lose_spoiled;
                    lose_row_count = g_link[5].u_link.lose_rows;
                    follow_row_count = g_link[5].u_link.follow_rows;
                    open_row_count = g_link[5].u_link.open_rows;
                    for (n = 0; n < 16; n = n + 1) begin
                        lose_key_copy[n] = g_link[5].u_link.lose_keys[n];
                        follow_key_copy[n] = g_link[5].u_link.follow_keys[n];
                        open_key_copy[n] = g_link[5].u_link.open_keys[n];
                    end
                end
            endcase
        end
    endtask

    // A round that an alignment marker spoils is checked only for what any
    // timing of the late blocks must give, and the case runs again on a later
    // frame. The run fails when no round of the four is clean.
    localparam integer MARKER_ROUNDS = 4;

    task run_decode_markers(input integer link, input integer mode);
        integer n;
        integer round;
        integer frames;
        integer lost_keys;
        integer aborted;
        integer skew_low;
        integer skew_high;
        reg     followed;
        reg     clean;
        begin
            frames = mode == MARKERS_BOUNDED ? 8 : mode == MARKERS_THREE ? 5 : mode == MARKERS_OPEN ? 2 : 4;
            followed = mode == MARKERS_FOLLOWED || mode == MARKERS_BOUNDED || mode == MARKERS_THREE;
            clean = 1'b0;
            for (round = 0; round < MARKER_ROUNDS && !clean; round = round + 1) begin
                wait_links_up(8'hFF, 20000);
                core_cycles(300);
                reg_write(CRC_ERRORS, 32'd0);
                reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);

                // one lane of link 5 at 0 and one at the largest skew
                skew_low = 255;
                skew_high = 0;
                for (n = 0; n < 4; n = n + 1) begin
                    if (lane_skew[link][8*n +: 8] < skew_low)
                        skew_low = lane_skew[link][8*n +: 8];
                    if (lane_skew[link][8*n +: 8] > skew_high)
                        skew_high = lane_skew[link][8*n +: 8];
                end
                if (link == LOSE_LINK && (skew_low != 0 || skew_high != LARGEST_SKEW)) begin
                    $display("ERROR %0t link %0d lane skews 0x%h, not 0 to %0d words", $time, link, lane_skew[link], LARGEST_SKEW);
                    fail("lanes of the link that loses the markers do not span the largest skew");
                end

                decode_restarts = link_restarts[link];
                streams = u_score.streams_checked;
                lose_arm(link, frames, followed, mode == MARKERS_OPEN);
                if (mode == MARKERS_OPEN) begin
                    queue_link_keys(link, 1'b1, 1);
                    queue_link_keys(link, 1'b0, 20);
                    queue_random_stream(1, 1'b1);
                end else begin
                    for (n = 0; n < frames; n = n + 1)
                        queue_random_stream(1, 1'b1);
                end
                queue_link_keys(link, 1'b1, 1);
                if (mode == MARKERS_SPACED || mode == MARKERS_OPEN) begin
                    queue_link_keys(link, 1'b0, 120);
                    queue_random_stream(400, 1'b1);
                end else if (mode == MARKERS_BOUNDED) begin
                    queue_link_keys(link, 1'b0, 8);
                    queue_link_keys(link, 1'b1, 1);
                    queue_link_keys(link, 1'b0, 120);
                    queue_random_stream(400, 1'b1);
                end else begin
                    queue_link_keys(link, 1'b0, 8);
                    queue_random_stream(600, 1'b1);
                end

                // keys of the discarded and ignored frames
                decode_wait = 0;
                lose_read(link);
                while ((lose_pending || lose_tracking) && decode_wait < 5000) begin
                    core_cycles(1);
                    decode_wait = decode_wait + 1;
                    lose_read(link);
                end
                lost_keys = 0;
                if (lose_pending) begin
                    $display("ERROR %0t marker frames on link %0d were not lost", $time, link);
                    fail("marker frames were not lost");
                end else begin
                    u_score.discarded.delete();
                    for (n = 0; n < lose_row_count; n = n + 1)
                        u_score.discarded[lose_key_copy[n]] = 1'b1;
                    lost_keys = lose_row_count;
                    if (mode == MARKERS_OPEN) begin
                        $display("INFO %0t link %0d round %0d: a frame of %0d key rows lost its terminate block, a marker frame was lost, and the next frame of %0d key rows ends it",
                                 $time, link, round, open_row_count, lose_row_count);
                        if (open_row_count == 0)
                            fail("the frame left open carried no key");
                        for (n = 0; n < open_row_count; n = n + 1)
                            u_score.discarded[open_key_copy[n]] = 1'b1;
                        lost_keys = lost_keys + open_row_count;
                    end else begin
                        $display("INFO %0t link %0d round %0d: %0d marker frames lost, the next frame of %0d key rows follows the second in the next decoder step",
                                 $time, link, round, frames - 1, lose_row_count);
                    end
                    if (lose_row_count == 0)
                        fail("the frame after the lost markers carried no key");
                    if (followed) begin
                        $display("INFO %0t link %0d: the frame after it, of %0d key rows, starts two stripes later",
                                 $time, link, follow_row_count);
                        if (follow_row_count == 0)
                            fail("the frame after the resynchronising one carried no key");
                    end
                    if (mode == MARKERS_BOUNDED && !lose_spoiled) begin
                        for (n = 0; n < follow_row_count; n = n + 1)
                            u_score.discarded[follow_key_copy[n]] = 1'b1;
                        lost_keys = lost_keys + follow_row_count;
                    end
                end
                clean = !lose_spoiled;

                aborted = mode == MARKERS_OPEN ? 2 : 1;
                wait_streams(streams + (mode == MARKERS_OPEN ? 2 : frames + 1), 30000);
                reg_read(CRC_ERRORS, value);
                if (clean) begin
                    if (u_score.unsettled_missing != lost_keys) begin
                        $display("ERROR %0t %0d keys missing, %0d in the discarded and ignored frames", $time, u_score.unsettled_missing, lost_keys);
                        fail("keys missing other than those of the discarded and ignored frames");
                    end
                    if (value != aborted << (4 * link)) begin
                        $display("ERROR %0t CRC_ERRORS 0x%h, expected 0x%h", $time, value, aborted << (4 * link));
                        fail("CRC_ERRORS does not count exactly the aborted and discarded frames");
                    end
                end else begin
                    // the next frame committed, ignored or discarded
                    $display("INFO %0t link %0d round %0d: spoiled by an alignment marker, %0d keys missing, CRC_ERRORS 0x%h",
                             $time, link, round, u_score.unsettled_missing, value);
                    if (value != aborted << (4 * link) && value != (aborted + 1) << (4 * link)) begin
                        $display("ERROR %0t CRC_ERRORS 0x%h, expected 0x%h or one more", $time, value, aborted << (4 * link));
                        fail("CRC_ERRORS does not count the aborted and discarded frames of a spoiled round");
                    end
                    if (u_score.unsettled_missing != lost_keys
                        && !(followed && u_score.unsettled_missing == lost_keys + follow_row_count)) begin
                        $display("ERROR %0t %0d keys missing, %0d in the resynchronising frame, %0d in the next", $time,
                                 u_score.unsettled_missing, lost_keys, follow_row_count);
                        fail("keys missing other than those of the discarded and ignored frames in a spoiled round");
                    end
                end
                reg_read(LINK_ERROR, value);
                if (value != 32'd1 << link) begin
                    $display("ERROR %0t LINK_ERROR 0x%h, expected 0x%h", $time, value, 32'd1 << link);
                    fail("LINK_ERROR does not show exactly the link that lost the markers");
                end
                settle_stream(0, 8'd1 << link);
                if (link_restarts[link] != decode_restarts)
                    fail("link went down at a start block that resynchronises");
                u_score.discarded.delete();
            end
            if (!clean)
                fail($sformatf("no round of %0d on link %0d free of alignment markers", MARKER_ROUNDS, link));
        end
    endtask

    // The marker of an empty stream lost on every link at once. Each link's
    // peer gives the empty stream's frame, a lone end marker, the previous
    // session's epoch, so the receiver ignores it (section 5.8), and forges
    // the status blocks after it to say aligned, which an end that is up
    // ignores (section 5.6). The first start block of the next stream is then
    // the first marker check to find the marker missing, and must write it as
    // the first row of its own frame (section 5.9), or that frame's keys leave
    // within the empty stream. No key is missing and no frame is aborted, but
    // every link sets its error, and no link goes down.
    reg [31:0] ignored_base [0:7];

    task run_decode_start;
        begin
            wait_links_up(8'hFF, 20000);
            core_cycles(300);
            reg_write(CRC_ERRORS, 32'd0);
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);

            // first frame of every link ignored, status blocks forged
            for (p = 0; p < 8; p = p + 1) begin
                filter_base[p] = link_restarts[p];
                ignored_base[p] = link_stale_rows[p];
                shift_req[p] = shift_done[p] + 8'd1;
                stale_req[p] = stale_done[p] + 8'd1;
                hush_req[p] = hush_done[p] + 8'd1;
            end

            // The next stream opens with a key for each link, since no status
            // block may insert the marker. A link without an early frame
            // would hold the empty stream at the merge until the local queue
            // stopped the input.
            streams = u_score.streams_checked;
            queue_random_stream(1, 1'b1);
            for (p = 0; p < 8; p = p + 1)
                queue_link_keys(p, 1'b1, 1);
            queue_random_stream(200, 1'b1);
            wait_streams(streams + 2, 30000);

            for (p = 0; p < 8; p = p + 1) begin
                if (shift_done[p] != shift_req[p] || stale_done[p] != stale_req[p] || hush_done[p] != hush_req[p]) begin
                    $display("ERROR %0t link %0d: frames moved %0d of %0d, given the previous epoch %0d of %0d, followed by aligned %0d of %0d",
                             $time, p, shift_done[p], shift_req[p], stale_done[p], stale_req[p], hush_done[p], hush_req[p]);
                    fail("the empty stream's frame was not ignored on every link");
                end
                if (link_stale_rows[p] != ignored_base[p])
                    fail("an ignored frame carried a key");
            end
            if (u_score.unsettled_missing != 0) begin
                $display("ERROR %0t %0d keys missing after a lost marker that a start block must insert", $time, u_score.unsettled_missing);
                fail("keys missing after the empty stream");
            end
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'h000000FF);
            settle_stream(1, 8'hFF);
            check_no_restart(8'hFF);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames packed back to back on link 0
    // ------------------------------------------------------------------------
    // Link 0's peer sends one stream's keys as frames of one row, then of two,
    // three and 16 rows, each right behind the terminate block of the frame
    // before (section 5.4). Runs of one, two and three status blocks between
    // them put start blocks both first and second in their decoder steps. A
    // frame of one row fills a stripe, and the decoder must keep up with a
    // stripe every 2.5 ns at the largest skew with one word of rx_valid
    // wander (section 5.5). The bench cannot see a deskew FIFO. A word that
    // one drops makes its lane lose lock and takes the link down, which the
    // link's own status blocks show with the next epoch. Every key must
    // arrive, no frame may be aborted, no error may be set, and the link must
    // stay up.
    localparam PACK_LINK          = 0;
    localparam PACK_KEYS          = 3000;
    localparam PACK_ONE_FRAMES    = 1300;
    localparam PACK_TWO_FRAMES    = 350;
    localparam PACK_THREE_FRAMES  = 150;
    localparam PACK_LONG_FRAMES   = 25;
    localparam PACK_FIRST_STARTS  = 500;
    localparam PACK_SECOND_STARTS = 40;
    localparam real PACK_ONE_NS   = 3000.0;

    integer pack_size;
    integer pack_total;
    integer pack_total_joined;

    // frames of the given size until the count is reached, or after a restart
    task pack_stretch(input integer rows, input integer frames);
        begin
            g_link[PACK_LINK].u_link.pack_rows = rows;
            decode_wait = 0;
            while (g_link[PACK_LINK].u_link.pack_frames[rows] < frames && decode_wait < 20000
                   && link_restarts[PACK_LINK] == filter_base[PACK_LINK]) begin
                core_cycles(16);
                decode_wait = decode_wait + 16;
            end
        end
    endtask

    task run_decode_pairs;
        begin
            wait_links_up(8'hFF, 20000);
            core_cycles(300);
            reg_write(CRC_ERRORS, 32'd0);
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);
            for (p = 0; p < 8; p = p + 1)
                filter_base[p] = link_restarts[p];
            streams = u_score.streams_checked;

            // packing starts on the idle link
            g_link[PACK_LINK].u_link.pack_rows = 1;
            g_link[PACK_LINK].u_link.pack_on = 1'b1;
            decode_wait = 0;
            while (!g_link[PACK_LINK].u_link.pack_active && decode_wait < 1000) begin
                core_cycles(1);
                decode_wait = decode_wait + 1;
            end
            if (!g_link[PACK_LINK].u_link.pack_active)
                fail("link 0 did not start to pack frames");
            queue_link_keys(PACK_LINK, 1'b1, PACK_KEYS);
            queue_random_stream(1, 1'b1);

            pack_stretch(1, PACK_ONE_FRAMES);
            pack_stretch(2, PACK_TWO_FRAMES);
            pack_stretch(3, PACK_THREE_FRAMES);
            g_link[PACK_LINK].u_link.pack_rows = 16;
            wait_streams(streams + 1, 20000);
            g_link[PACK_LINK].u_link.pack_on = 1'b0;
            decode_wait = 0;
            while (g_link[PACK_LINK].u_link.pack_active && decode_wait < 2000) begin
                core_cycles(1);
                decode_wait = decode_wait + 1;
            end
            if (g_link[PACK_LINK].u_link.pack_active)
                fail("link 0 still packs frames after the stream");

            // stretches
            pack_total = 0;
            pack_total_joined = 0;
            for (pack_size = 1; pack_size <= 16; pack_size = pack_size + 1) begin
                if (pack_size <= 3 || pack_size == 16)
                    $display("INFO %0t link %0d: %0d frames of %0d row%0s over %0.1f ns, %0d right behind a terminate block",
                             $time, PACK_LINK, g_link[PACK_LINK].u_link.pack_frames[pack_size], pack_size, pack_size == 1 ? "" : "s",
                             g_link[PACK_LINK].u_link.pack_last_ns[pack_size] - g_link[PACK_LINK].u_link.pack_first_ns[pack_size],
                             g_link[PACK_LINK].u_link.pack_joined[pack_size]);
                if (g_link[PACK_LINK].u_link.pack_joined[pack_size] * 3 < g_link[PACK_LINK].u_link.pack_frames[pack_size] * 2)
                    fail($sformatf("fewer than two thirds of the %0d-row frames start right behind a terminate block", pack_size));
                pack_total = pack_total + g_link[PACK_LINK].u_link.pack_frames[pack_size];
                pack_total_joined = pack_total_joined + g_link[PACK_LINK].u_link.pack_joined[pack_size];
            end
            if (g_link[PACK_LINK].u_link.pack_frames[1] < PACK_ONE_FRAMES
                || g_link[PACK_LINK].u_link.pack_last_ns[1] - g_link[PACK_LINK].u_link.pack_first_ns[1] < PACK_ONE_NS)
                fail("too few frames of one row");
            if (g_link[PACK_LINK].u_link.pack_frames[2] < PACK_TWO_FRAMES)
                fail("too few frames of two rows");
            if (g_link[PACK_LINK].u_link.pack_frames[3] < PACK_THREE_FRAMES)
                fail("too few frames of three rows");
            if (g_link[PACK_LINK].u_link.pack_frames[16] < PACK_LONG_FRAMES)
                fail("too few frames of 16 rows");
            if (pack_total_joined * 10 < pack_total * 9)
                fail("fewer than 90% of the packed frames start right behind a terminate block");

            // decoder phases
            $display("INFO %0t link %0d: start blocks first in their step %0d, second behind a status block %0d; status runs of one %0d, two %0d, three %0d, more %0d",
                     $time, PACK_LINK,
                     g_link[PACK_LINK].u_link.pack_start_first,
                     g_link[PACK_LINK].u_link.pack_start_second,
                     g_link[PACK_LINK].u_link.pack_run_sizes[1],
                     g_link[PACK_LINK].u_link.pack_run_sizes[2],
                     g_link[PACK_LINK].u_link.pack_run_sizes[3],
                     g_link[PACK_LINK].u_link.pack_run_sizes[4]);
            if (g_link[PACK_LINK].u_link.pack_start_first < PACK_FIRST_STARTS)
                fail("too few start blocks first in their decoder step");
            if (g_link[PACK_LINK].u_link.pack_start_second < PACK_SECOND_STARTS)
                fail("too few start blocks second in their decoder step");

            if (u_score.unsettled_missing != 0) begin
                $display("ERROR %0t %0d of %0d keys missing after frames packed on link %0d", $time, u_score.unsettled_missing, PACK_KEYS, PACK_LINK);
                fail("keys missing after packed frames");
            end
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);
            reg_expect(LINK_STATUS, 32'h0000FFFF, 32'h0000FFFF);
            settle_stream(2, 8'd0);
            check_no_restart(8'hFF);
        end
    endtask

    // ------------------------------------------------------------------------
    // Credit and status blocks
    // ------------------------------------------------------------------------
    reg [31:0] credit_routed [0:7];
    reg [31:0] credit_crossed [0:7];
    reg [31:0] credit_room_base [0:7];
    reg [63:0] credit_payload;
    reg [31:0] credit_lost;
    reg [31:0] credit_never_sent;
    reg [31:0] status_quick_base;
    real       credit_start;

    initial begin : link_check_init
        integer link;
        link_quick_lock = 8'h00;
        link_epoch_check = 8'h00;
        link_room_check = 8'h00;
        for (link = 0; link < 8; link = link + 1) begin
            link_room[link] = 16'd0;
            forge_down_req[link] = 8'd0;
        end
    end

    task automatic wait_status_blocks(input integer port, input integer count);
        reg [31:0] start;
        begin
            start = link_status_blocks[port];
            while (link_status_blocks[port] - start < count)
                @(posedge tx_clk[port]);
        end
    endtask

    // An idle link whose receive buffer is empty advertises a limit 256 rows
    // ahead of the rows that it has been sent (section 5.7). Each link is its
    // own peer, so the seq of its status blocks counts those rows.
    task check_credit_ahead(input integer port);
        reg [15:0] ahead;
        begin
            wait_status_blocks(port, 4);
            credit_payload = link_status_last[port];
            ahead = credit_payload[31:16] - credit_payload[47:32];
            if (credit_payload[9:8] != 2'd2) begin
                $display("ERROR %0t link %0d status block %h does not say up", $time, port, credit_payload);
                fail("idle link not up");
            end else if (ahead != 16'd256) begin
                $display("ERROR %0t link %0d advertises limit %0d at seq %0d with its receive buffer empty, %0d rows ahead",
                         $time, port, credit_payload[31:16], credit_payload[47:32], ahead);
                fail("credit not 256 rows ahead once the receive buffer is empty");
            end else begin
                $display("INFO %0t link %0d limit %0d at seq %0d", $time, port, credit_payload[31:16], credit_payload[47:32]);
            end
        end
    endtask

    // Restart with a full receive buffer. Links 2 and 5 take every range
    // while both outputs are held, until each has used all its credit and
    // its buffer holds 256 rows. Link 2 then receives status blocks that
    // say down and link 5 a transmit reset. While the outputs stay held the
    // new sessions may advertise no credit (sections 3.3 and 5.7). Once they
    // run, the only keys missing may be rows flushed from a transmit FIFO,
    // which never crossed the link.
    task run_restart_full;
        begin
            reg_write(DEST0, 32'h55552222);
            reg_write(DEST1, 32'h00000005);
            link_quick_lock = 8'h20;
            ready_mode = 2'd2;
            streams = u_score.streams_checked;
            wait_links_up(8'hFF, 20000);
            for (p = 0; p < 8; p = p + 1) begin
                credit_routed[p] = dest_count[p];
                credit_crossed[p] = link_key_rows[p];
            end
            queue_random_stream(1600, 1'b0);
            wait_input_idle(2000, 30000);
            $display("INFO %0t input stalled at %0d rows with both outputs held", $time, u_score.rows_in);

            // out of credit: the limit equals seq
            for (p = 2; p < 8; p = p + 3) begin
                wait_status_blocks(p, 4);
                credit_payload = link_status_last[p];
                if (credit_payload[9:8] != 2'd2 || credit_payload[31:16] != credit_payload[47:32]) begin
                    $display("ERROR %0t link %0d status block %h", $time, p, credit_payload);
                    fail("link did not use all its credit");
                end
                link_room[p] = credit_payload[31:16] - credit_payload[47:32];
                credit_room_base[p] = link_room_blocks[p];
            end
            link_room_check = 8'h24;

            // restart both links
            forge_down_req[2] = forge_down_done[2] + 8'd2;
            pulse_tx_reset(5, 20.0);
            credit_start = $realtime;
            while ((link_room_blocks[2] == credit_room_base[2] || link_room_blocks[5] == credit_room_base[5])
                   && $realtime - credit_start < 20000)
                core_cycles(16);
            if (link_room_blocks[2] == credit_room_base[2] || link_room_blocks[5] == credit_room_base[5]) begin
                for (p = 2; p < 8; p = p + 3)
                    $display("ERROR %0t link %0d last status block %h", $time, p, link_status_last[p]);
                fail("links 2 and 5 did not come up again");
            end
            core_cycles(1000);
            if (forge_down_done[2] != forge_down_req[2])
                fail("status block on link 2 not forged");
            $display("INFO %0t links 2 and 5 up again, %0d and %0d status blocks checked against the room",
                     $time, link_room_blocks[2] - credit_room_base[2], link_room_blocks[5] - credit_room_base[5]);

            // release the outputs
            link_room_check = 8'h00;
            ready_mode = 2'd0;
            wait_streams(streams + 1, 40000);
            credit_lost = u_score.unsettled_missing;
            credit_never_sent = 0;
            for (p = 0; p < 8; p = p + 1)
                credit_never_sent = credit_never_sent + (dest_count[p] - credit_routed[p]) - (link_key_rows[p] - credit_crossed[p]);
            if (credit_lost > credit_never_sent) begin
                $display("ERROR %0t %0d keys missing, %0d rows of links 2 and 5 never crossed", $time, credit_lost, credit_never_sent);
                fail("rows that crossed a link were lost");
            end
            settle_stream(0, 8'h24);
            link_quick_lock = 8'h00;

            // Limit after an aborted frame. Link 6 takes every range while
            // the outputs are held. The frame that uses up its credit fails
            // its CRC-32, and the status blocks after it say aligned, so no
            // marker check runs and the limit must stand still (section
            // 5.7). The frame's keys are missing afterwards.
            reg_write(DEST0, 32'h66666666);
            reg_write(DEST1, 32'h00000006);
            ready_mode = 2'd2;
            wait_links_up(8'hFF, 20000);
            g_link[6].u_link.freeze_req = g_link[6].u_link.freeze_done + 8'd1;
            queue_random_stream(600, 1'b1);
            wait_input_idle(2000, 30000);
            credit_start = $realtime;
            while ((g_link[6].u_link.freeze_done != g_link[6].u_link.freeze_req || g_link[6].u_link.freeze_watch)
                   && $realtime - credit_start < 5000)
                core_cycles(16);
            if (g_link[6].u_link.freeze_done != g_link[6].u_link.freeze_req)
                fail("no frame on link 6 used up the credit");
            if (g_link[6].u_link.freeze_checked != g_link[6].u_link.FREEZE_BLOCKS) begin
                $display("ERROR %0t link 6 limit checked in %0d of %0d status blocks", $time,
                         g_link[6].u_link.freeze_checked, g_link[6].u_link.FREEZE_BLOCKS);
                fail("limit after the aborted frame on link 6 not checked to the end");
            end
            ready_mode = 2'd0;
            wait_streams(streams + 2, 30000);
            settle_stream(0, 8'h40);
            reg_write(DEST0, 32'h76543210);
            reg_write(DEST1, 32'h00000008);

            // a clean stream afterwards
            wait_links_up(8'hFF, 20000);
            queue_random_stream(600, 1'b1);
            wait_streams(streams + 3, 30000);
            settle_stream(2, 8'd0);
        end
    endtask

    // Receive resets of link 3, which takes every range, each 19.5 to 40 ns
    // long and falling while a frame arrives. Rows come with gaps, so frames
    // of 1 to 16 rows. Once the stream has ended and the buffer is empty the
    // link must again be 256 rows ahead.
    task run_reset_credit;
        integer round;
        integer n;
        begin
            reg_write(DEST0, 32'h33333333);
            reg_write(DEST1, 32'h00000003);
            for (round = 0; round < 5; round = round + 1) begin
                wait_links_up(8'hFF, 20000);
                streams = u_score.streams_checked;
                k = u_score.rows_in;
                for (n = 0; n < 400; n = n + 1)
                    row_queue.push_back(key_row(random_key(0), next_random(0) % 4 == 0 ? next_random(0) % 24 : 0, n == 399));
                while (u_score.rows_in < k + 100)
                    core_cycles(1);
                while (!link_frame_open[3])
                    @(posedge tx_clk[3]);
                #(next_random(0) % 40);
                pulse_rx_reset(3, LINK_RESET_NS + (next_random(0) % 206) / 10.0);
                wait_streams(streams + 1, 30000);
                settle_stream(0, 8'h08);
                wait_links_up(8'hFF, 20000);
                core_cycles(500);
                check_credit_ahead(3);
            end
            reg_write(DEST0, 32'h76543210);
            reg_write(DEST1, 32'h00000008);
        end
    endtask

    // Status blocks of every link against their epochs, from bring-up on.
    // Links 1 and 6 go down from up by LINK_ENABLE, link 3 on status blocks
    // that say down, and link 6 again by a transmit reset, after which the
    // monitor locks at the first marker so that the first blocks are seen.
    task run_status_epochs;
        begin
            link_epoch_check = 8'hFF;
            link_quick_lock = 8'hFF;
            streams = u_score.streams_checked;
            wait_links_up(8'hFF, 20000);
            queue_random_stream(1200, 1'b0);
            wait_streams(streams + 1, 30000);
            settle_stream(2, 8'd0);

            // disabled while up
            reg_write(LINK_ENABLE, 32'h000000BD);
            core_cycles(300);
            reg_expect(LINK_STATUS, 32'h00000042, 32'd0);
            reg_write(LINK_ENABLE, 32'h000000FF);
            wait_links_up(8'hFF, 20000);

            // state down from the peer, and a transmit reset
            forge_down_req[3] = forge_down_done[3] + 8'd2;
            status_quick_base = link_quick_locks[6];
            pulse_tx_reset(6, LINK_RESET_NS);
            core_cycles(300);
            wait_links_up(8'hFF, 20000);
            if (forge_down_done[3] != forge_down_req[3])
                fail("status block on link 3 not forged");
            if (link_quick_locks[6] == status_quick_base)
                fail("monitor of link 6 did not lock at the first marker after the transmit reset");

            queue_random_stream(1200, 1'b1);
            wait_streams(streams + 2, 30000);
            settle_stream(0, 8'h4A);
            for (p = 0; p < 8; p = p + 1)
                $display("INFO link %0d: %0d status blocks checked, last %h", p, link_status_blocks[p], link_status_last[p]);
            link_epoch_check = 8'h00;
            link_quick_lock = 8'h00;
        end
    endtask

    // ------------------------------------------------------------------------
    // Header and marker faults on link 0
    // ------------------------------------------------------------------------
    // Each case on link 0 expects exactly the error that it must cause, on
    // an idle link unless a stream is named. A frame whose blocks all carry
    // invalid headers is ignored block by block without an error, but the
    // next status block shows its rows lost, which sets the error (section
    // 5.8). A status block sent with a data header is a data block outside a
    // frame. Two bursts of 15 invalid headers on lane 2 must keep lock and
    // two of 16 must lose it (section 5.5). A marker on lane 3 alone must
    // cost the alignment. The last two take the link down, which sets its
    // error.
    reg [31:0] fault_restarts;

    task fault_arm(input [1:0] mode, input integer lane, input integer count);
        begin
            g_link[0].u_link.fault_mode = mode;
            g_link[0].u_link.fault_lane = lane;
            g_link[0].u_link.fault_count = count;
            g_link[0].u_link.fault_req = g_link[0].u_link.fault_done + 8'd1;
        end
    endtask

    task fault_wait(input integer timeout_ns);
        real start;
        begin
            start = $realtime;
            while (g_link[0].u_link.fault_done != g_link[0].u_link.fault_req && $realtime - start < timeout_ns)
                core_cycles(16);
            if (g_link[0].u_link.fault_done != g_link[0].u_link.fault_req)
                fail("fault on link 0 was not injected");
        end
    endtask

    task fault_restart_wait(input integer timeout_ns, input string text);
        real start;
        begin
            start = $realtime;
            while (link_restarts[0] == fault_restarts && $realtime - start < timeout_ns)
                core_cycles(16);
            if (link_restarts[0] == fault_restarts)
                fail(text);
            wait_links_up(8'hFF, 20000);
            fault_restarts = link_restarts[0];
        end
    endtask

    // LINK_ERROR exactly, no aborted frame and no restart, then cleared
    task fault_expect(input [7:0] link_error, input string text);
        begin
            reg_read(LINK_ERROR, value);
            if (value != {24'd0, link_error}) begin
                $display("ERROR %0t LINK_ERROR 0x%h, expected 0x%h", $time, value, link_error);
                fail(text);
            end
            reg_expect(CRC_ERRORS, 32'hFFFFFFFF, 32'd0);
            if (link_restarts[0] != fault_restarts)
                fail("link 0 went down without a cause");
            if (value != 32'd0)
                reg_write(LINK_ERROR, value);
        end
    endtask

    task run_link_faults;
        integer n;
        begin
            wait_links_up(8'hFF, 20000);
            core_cycles(300);
            reg_write(CRC_ERRORS, 32'd0);
            reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);
            fault_restarts = link_restarts[0];

            // rows lost with a frame of invalid headers
            streams = u_score.streams_checked;
            fault_arm(g_link[0].u_link.FAULT_FRAME, 0, 0);
            queue_link_keys(0, 1'b1, 1);
            queue_link_keys(0, 1'b0, 20);
            queue_random_stream(300, 1'b1);
            fault_wait(5000);
            u_score.discarded.delete();
            for (n = 0; n < g_link[0].u_link.fault_rows; n = n + 1)
                u_score.discarded[g_link[0].u_link.fault_keys[n]] = 1'b1;
            if (g_link[0].u_link.fault_rows == 0)
                fail("the frame given invalid headers carried no key");
            wait_streams(streams + 1, 20000);
            if (u_score.unsettled_missing != g_link[0].u_link.fault_rows) begin
                $display("ERROR %0t %0d keys missing, %0d in the frame given invalid headers",
                         $time, u_score.unsettled_missing, g_link[0].u_link.fault_rows);
                fail("keys missing other than those of the frame given invalid headers");
            end
            fault_expect(8'h01, "LINK_ERROR does not show exactly the rows lost on link 0");
            u_score.unsettled_missing = 32'd0;
            u_score.discarded.delete();

            // data block outside a frame
            core_cycles(200);
            fault_arm(g_link[0].u_link.FAULT_DATA, 0, 0);
            fault_wait(2000);
            core_cycles(200);
            fault_expect(8'h01, "LINK_ERROR does not show exactly the data block outside a frame on link 0");

            // 15 invalid headers in 64 keep lock, 16 lose it
            fault_arm(g_link[0].u_link.FAULT_BURSTS, 2, 15);
            fault_wait(4000);
            core_cycles(500);
            reg_expect(LINK_STATUS, 32'h00000101, 32'h00000101);
            fault_expect(8'h00, "link 0 lost lock at 15 invalid headers in 64");
            fault_arm(g_link[0].u_link.FAULT_BURSTS, 2, 16);
            fault_wait(4000);
            fault_restart_wait(3000, "link 0 kept lock at 16 invalid headers in 64");
            fault_expect(8'h01, "LINK_ERROR does not show exactly the lock lost on link 0");

            // marker on lane 3 alone
            fault_arm(g_link[0].u_link.FAULT_MARKER, 3, 0);
            fault_wait(4000);
            fault_restart_wait(3000, "link 0 stayed aligned with a marker on lane 3 alone");
            fault_expect(8'h01, "LINK_ERROR does not show exactly the alignment lost on link 0");

            // a clean stream afterwards
            queue_random_stream(300, 1'b1);
            wait_streams(u_score.streams_checked + 1, 20000);
            settle_stream(2, 8'd0);
        end
    endtask

    // Three markers missing on link 0, with the next start block sent close
    // behind the resynchronising one. Placed second in the first decoder
    // step of the second stripe after it, the start block reaches the
    // decoder in the cycle in which the resynchronisation begins or in the
    // one before, as the lane words fall. Before, it opens its frame, which
    // the resynchronisation discards as aborted (section 5.9). From the
    // first cycle on, it waits while the three markers are written, four
    // cycles, which the hold debt allows from zero (section 5.5), and its
    // frame is committed. The frame is never ignored. The case repeats, at
    // most five times, until two such frames have been committed, so the
    // debt left by the first wait must have drained before the second.
    localparam integer EARLY_ROUNDS = 5;

    task run_decode_early;
        integer round;
        integer n;
        integer aborted;
        integer committed;
        begin
            committed = 0;
            g_link[0].u_link.follow_lane = 1;
            for (round = 0; round < EARLY_ROUNDS && committed < 2; round = round + 1) begin
                wait_links_up(8'hFF, 20000);
                core_cycles(300);
                reg_write(CRC_ERRORS, 32'd0);
                reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'd0);
                decode_restarts = link_restarts[0];
                streams = u_score.streams_checked;
                lose_arm(0, 5, 1'b1, 1'b0);
                for (n = 0; n < 5; n = n + 1)
                    queue_random_stream(1, 1'b1);
                queue_link_keys(0, 1'b1, 1);
                queue_link_keys(0, 1'b0, 8);
                queue_random_stream(150, 1'b1);

                decode_wait = 0;
                lose_read(0);
                while ((lose_pending || lose_tracking) && decode_wait < 5000) begin
                    core_cycles(1);
                    decode_wait = decode_wait + 1;
                    lose_read(0);
                end
                if (lose_pending)
                    fail("marker frames on link 0 were not lost");
                if (lose_row_count == 0 || follow_row_count == 0)
                    fail("the resynchronising frame or the one after it carried no key");
                u_score.discarded.delete();
                for (n = 0; n < lose_row_count; n = n + 1)
                    u_score.discarded[lose_key_copy[n]] = 1'b1;
                wait_streams(streams + 6, 30000);

                reg_read(CRC_ERRORS, value);
                aborted = value[3:0];
                if (value[31:4] != 28'd0 || (aborted != 1 && aborted != 2)) begin
                    $display("ERROR %0t CRC_ERRORS 0x%h, expected 0x1 or 0x2", $time, value);
                    fail("CRC_ERRORS does not count the discarded frames alone");
                end else if (u_score.unsettled_missing != lose_row_count + (aborted == 2 ? follow_row_count : 0)) begin
                    $display("ERROR %0t round %0d: %0d keys missing, %0d in the resynchronising frame, %0d in the next, %0d frames aborted",
                             $time, round, u_score.unsettled_missing, lose_row_count, follow_row_count, aborted);
                    fail("the frame after a resynchronisation was ignored although its start block could wait");
                end else begin
                    $display("INFO %0t round %0d: the frame after the resynchronising one was %0s",
                             $time, round, aborted == 2 ? "discarded" : "committed");
                    if (aborted == 1)
                        committed = committed + 1;
                end
                reg_expect(LINK_ERROR, 32'hFFFFFFFF, 32'h00000001);
                settle_stream(0, 8'h01);
                if (link_restarts[0] != decode_restarts)
                    fail("link went down at a start block that resynchronises");
                u_score.discarded.delete();
            end
            if (committed < 2)
                fail("fewer than two frames committed after a start block that waited");
            g_link[0].u_link.follow_lane = 3;
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    real watchdog_ns;

    // The first ring byte after a ring reset is driven after this many
    // ring_clk edges and so is taken at the edge after: the third edge after
    // release, the first at which a two-stage synchroniser lets the node run.
    integer ring_release_wait;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        errors = 0;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        random_state = 64'h9E3779B97F4A7C15 ^ seed;
        for (k = 0; k < 8; k = k + 1)
            void'(next_random(0));

        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rx_rst_n = 8'h00;
        tx_rst_n = 8'h00;
        s_row_tdata = 128'd0;
        s_row_tvalid = 1'b0;
        s_row_tlast = 1'b0;
        m_distinct_tready = 1'b1;
        m_spill_tready = 1'b1;
        row_data_next = 128'd0;
        row_valid_next = 1'b0;
        row_last_next = 1'b0;
        distinct_ready_next = 1'b1;
        spill_ready_next = 1'b1;
        ready_mode = 2'd0;
        stall_burst = 1'b0;
        endless = 1'b0;
        endless_stop = 1'b0;
        endless_gaps = 1'b0;
        repeat_percent = 0;
        have_next = 1'b0;
        presenting = 1'b0;
        gap_left = 0;
        rows_presented = 64'd0;
        next_entry = 144'd0;
        for (k = 0; k < 64; k = k + 1)
            recent_keys[k] = 120'd0;
        for (k = 0; k < 9; k = k + 1)
            dest_count[k] = 0;
        for (k = 0; k < 8; k = k + 1) begin
            flip_data_req[k] = 8'd0;
            flip_marker_req[k] = 8'd0;
            flip_status_req[k] = 8'd0;
            flip_random_req[k] = 8'd0;
            flip_term_req[k] = 8'd0;
            forge_status_req[k] = 8'd0;
            forge_start_req[k] = 8'd0;
            forge_term_req[k] = 8'd0;
            shift_req[k] = 8'd0;
            stale_req[k] = 8'd0;
            hush_req[k] = 8'd0;
            shift_length[k] = 4'd1;
        end
        shift_after_marker = 8'h00;
        if (!$value$plusargs("ring_release_wait=%d", ring_release_wait))
            ring_release_wait = 1;
        set_default_routing();
        clocks = 42'd0;
        if (!$value$plusargs("grid_ps=%d", k))
            k = 200;
        grid_fs = k * 1000;
        configure_clocks();
        start_clocks();

        watchdog_ns = test == "workload" ? 45000.0 : 50000.0;
        fork
            begin
                #(watchdog_ns);
                fail("watchdog");
                finish_run();
            end
        join_none

        // every reset from time zero; run 7 uses exactly the minimum lengths
        fork
            begin
                #(test == "reset_all" ? LINK_RESET_NS : 40.0);
                rx_rst_n = 8'hFF;
                tx_rst_n = 8'hFF;
            end
            begin
                #(test == "reset_all" ? CORE_RESET_NS : 200.0);
                core_rst_n = 1'b1;
            end
            begin
                #(test == "reset_all" ? RING_RESET_NS : 200.0);
                ring_rst_n = 1'b1;
            end
        join
        ring_cycles(2);

        // Eight runs go on with further tests, each of which starts from the
        // state that the test before it leaves
        case (test)
            "workload":      run_workload();
            "repeats": begin
                run_repeats();
                run_link_faults();
                run_decode_early();
            end
            "backpressure": begin
                run_backpressure();
                run_restart_full();
            end
            "local": begin
                run_local();
                run_decode_pairs();
            end
            "streams": begin
                // link 7 late from bring-up on
                extra_delay[7] = LATE_WORDS;
                run_status_epochs();
                run_streams();
            end
            "reset_each": begin
                run_reset_each();
                run_reset_credit();
            end
            "reset_all": begin
                run_reset_all();
                run_relock();

                // here to leave crc room for a marker case run again
                run_decode_markers(0, MARKERS_THREE);
            end
            "reset_full":    run_reset_full();
            "crc": begin
                run_crc();
                run_decode_frames();
                run_decode_status();
                run_decode_markers(LOSE_LINK, MARKERS_SPACED);
                run_decode_markers(LOSE_LINK, MARKERS_FOLLOWED);
                run_decode_markers(LOSE_LINK, MARKERS_BOUNDED);
                run_decode_start();
                run_decode_markers(0, MARKERS_OPEN);
            end
            "ring": begin
                run_ring();
                run_ring_reset();
            end
            "filter":        run_filter();

            // single tests
            "link_faults":   run_link_faults();
            "decode_early":  run_decode_early();
            "relock":        run_relock();
            "ring_reset":    run_ring_reset();
            "decode": begin
                run_decode_frames();
                run_decode_status();
            end
            "decode_frames": run_decode_frames();
            "decode_status": run_decode_status();
            "decode_markers": run_decode_markers(LOSE_LINK, MARKERS_SPACED);
            "decode_stall":  run_decode_markers(LOSE_LINK, MARKERS_FOLLOWED);
            "decode_bound":  run_decode_markers(LOSE_LINK, MARKERS_BOUNDED);
            "decode_three":  run_decode_markers(0, MARKERS_THREE);
            "decode_open":   run_decode_markers(0, MARKERS_OPEN);
            "decode_start":  run_decode_start();
            "decode_pairs":  run_decode_pairs();
            "restart_full":  run_restart_full();
            "reset_credit":  run_reset_credit();
            "status_epochs": run_status_epochs();
            default:         fail("unknown test");
        endcase

        check_counters();
        finish_run();
    end

endmodule
