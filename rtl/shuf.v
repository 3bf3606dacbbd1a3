// ----------------------------------------------------------------------------
// shuf.v  Top level: partitions, row pipelines, merge, ring node
// ----------------------------------------------------------------------------
module shuf (
    input  wire          core_clk,
    input  wire          core_rst_n,

    // row input and outputs
    input  wire [127:0]  s_row_tdata,
    input  wire          s_row_tvalid,
    output wire          s_row_tready,
    input  wire          s_row_tlast,
    output wire [127:0]  m_distinct_tdata,
    output wire          m_distinct_tvalid,
    input  wire          m_distinct_tready,
    output wire          m_distinct_tlast,
    output wire [127:0]  m_spill_tdata,
    output wire          m_spill_tvalid,
    input  wire          m_spill_tready,
    output wire          m_spill_tlast,

    // link 0
    input  wire          p0_rx_clk0,
    input  wire          p0_rx_clk1,
    input  wire          p0_rx_clk2,
    input  wire          p0_rx_clk3,
    input  wire [31:0]   p0_rx_data0,
    input  wire [31:0]   p0_rx_data1,
    input  wire [31:0]   p0_rx_data2,
    input  wire [31:0]   p0_rx_data3,
    input  wire          p0_rx_valid0,
    input  wire          p0_rx_valid1,
    input  wire          p0_rx_valid2,
    input  wire          p0_rx_valid3,
    input  wire          p0_tx_clk,
    output wire [31:0]   p0_tx_data0,
    output wire [31:0]   p0_tx_data1,
    output wire [31:0]   p0_tx_data2,
    output wire [31:0]   p0_tx_data3,
    input  wire          p0_rx_rst_n,
    input  wire          p0_tx_rst_n,

    // link 1
    input  wire          p1_rx_clk0,
    input  wire          p1_rx_clk1,
    input  wire          p1_rx_clk2,
    input  wire          p1_rx_clk3,
    input  wire [31:0]   p1_rx_data0,
    input  wire [31:0]   p1_rx_data1,
    input  wire [31:0]   p1_rx_data2,
    input  wire [31:0]   p1_rx_data3,
    input  wire          p1_rx_valid0,
    input  wire          p1_rx_valid1,
    input  wire          p1_rx_valid2,
    input  wire          p1_rx_valid3,
    input  wire          p1_tx_clk,
    output wire [31:0]   p1_tx_data0,
    output wire [31:0]   p1_tx_data1,
    output wire [31:0]   p1_tx_data2,
    output wire [31:0]   p1_tx_data3,
    input  wire          p1_rx_rst_n,
    input  wire          p1_tx_rst_n,

    // link 2
    input  wire          p2_rx_clk0,
    input  wire          p2_rx_clk1,
    input  wire          p2_rx_clk2,
    input  wire          p2_rx_clk3,
    input  wire [31:0]   p2_rx_data0,
    input  wire [31:0]   p2_rx_data1,
    input  wire [31:0]   p2_rx_data2,
    input  wire [31:0]   p2_rx_data3,
    input  wire          p2_rx_valid0,
    input  wire          p2_rx_valid1,
    input  wire          p2_rx_valid2,
    input  wire          p2_rx_valid3,
    input  wire          p2_tx_clk,
    output wire [31:0]   p2_tx_data0,
    output wire [31:0]   p2_tx_data1,
    output wire [31:0]   p2_tx_data2,
    output wire [31:0]   p2_tx_data3,
    input  wire          p2_rx_rst_n,
    input  wire          p2_tx_rst_n,

    // link 3
    input  wire          p3_rx_clk0,
    input  wire          p3_rx_clk1,
    input  wire          p3_rx_clk2,
    input  wire          p3_rx_clk3,
    input  wire [31:0]   p3_rx_data0,
    input  wire [31:0]   p3_rx_data1,
    input  wire [31:0]   p3_rx_data2,
    input  wire [31:0]   p3_rx_data3,
    input  wire          p3_rx_valid0,
    input  wire          p3_rx_valid1,
    input  wire          p3_rx_valid2,
    input  wire          p3_rx_valid3,
    input  wire          p3_tx_clk,
    output wire [31:0]   p3_tx_data0,
    output wire [31:0]   p3_tx_data1,
    output wire [31:0]   p3_tx_data2,
    output wire [31:0]   p3_tx_data3,
    input  wire          p3_rx_rst_n,
    input  wire          p3_tx_rst_n,

    // link 4
    input  wire          p4_rx_clk0,
    input  wire          p4_rx_clk1,
    input  wire          p4_rx_clk2,
    input  wire          p4_rx_clk3,
    input  wire [31:0]   p4_rx_data0,
    input  wire [31:0]   p4_rx_data1,
    input  wire [31:0]   p4_rx_data2,
    input  wire [31:0]   p4_rx_data3,
    input  wire          p4_rx_valid0,
    input  wire          p4_rx_valid1,
    input  wire          p4_rx_valid2,
    input  wire          p4_rx_valid3,
    input  wire          p4_tx_clk,
    output wire [31:0]   p4_tx_data0,
    output wire [31:0]   p4_tx_data1,
    output wire [31:0]   p4_tx_data2,
    output wire [31:0]   p4_tx_data3,
    input  wire          p4_rx_rst_n,
    input  wire          p4_tx_rst_n,

    // link 5
    input  wire          p5_rx_clk0,
    input  wire          p5_rx_clk1,
    input  wire          p5_rx_clk2,
    input  wire          p5_rx_clk3,
    input  wire [31:0]   p5_rx_data0,
    input  wire [31:0]   p5_rx_data1,
    input  wire [31:0]   p5_rx_data2,
    input  wire [31:0]   p5_rx_data3,
    input  wire          p5_rx_valid0,
    input  wire          p5_rx_valid1,
    input  wire          p5_rx_valid2,
    input  wire          p5_rx_valid3,
    input  wire          p5_tx_clk,
    output wire [31:0]   p5_tx_data0,
    output wire [31:0]   p5_tx_data1,
    output wire [31:0]   p5_tx_data2,
    output wire [31:0]   p5_tx_data3,
    input  wire          p5_rx_rst_n,
    input  wire          p5_tx_rst_n,

    // link 6
    input  wire          p6_rx_clk0,
    input  wire          p6_rx_clk1,
    input  wire          p6_rx_clk2,
    input  wire          p6_rx_clk3,
    input  wire [31:0]   p6_rx_data0,
    input  wire [31:0]   p6_rx_data1,
    input  wire [31:0]   p6_rx_data2,
    input  wire [31:0]   p6_rx_data3,
    input  wire          p6_rx_valid0,
    input  wire          p6_rx_valid1,
    input  wire          p6_rx_valid2,
    input  wire          p6_rx_valid3,
    input  wire          p6_tx_clk,
    output wire [31:0]   p6_tx_data0,
    output wire [31:0]   p6_tx_data1,
    output wire [31:0]   p6_tx_data2,
    output wire [31:0]   p6_tx_data3,
    input  wire          p6_rx_rst_n,
    input  wire          p6_tx_rst_n,

    // link 7
    input  wire          p7_rx_clk0,
    input  wire          p7_rx_clk1,
    input  wire          p7_rx_clk2,
    input  wire          p7_rx_clk3,
    input  wire [31:0]   p7_rx_data0,
    input  wire [31:0]   p7_rx_data1,
    input  wire [31:0]   p7_rx_data2,
    input  wire [31:0]   p7_rx_data3,
    input  wire          p7_rx_valid0,
    input  wire          p7_rx_valid1,
    input  wire          p7_rx_valid2,
    input  wire          p7_rx_valid3,
    input  wire          p7_tx_clk,
    output wire [31:0]   p7_tx_data0,
    output wire [31:0]   p7_tx_data1,
    output wire [31:0]   p7_tx_data2,
    output wire [31:0]   p7_tx_data3,
    input  wire          p7_rx_rst_n,
    input  wire          p7_tx_rst_n,

    // register ring
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire [7:0]    ring_in,
    output wire [7:0]    ring_out,

    // scan
    input  wire          scan_en,
    input  wire          scan_mode,
    input  wire [50:0]   scan_in,
    output wire [50:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire [7:0] port_rst_n;
    wire [7:0] txbuf_rst_n;
    wire [2:0] top_rst_n;
    wire       ring_node_rst_n;
    wire       ring_handshake_rst_n;
    wire       core_handshake_rst_n;

    shuf_reset u_reset (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .port_rst_n           (port_rst_n),
        .txbuf_rst_n          (txbuf_rst_n),
        .top_rst_n            (top_rst_n),
        .ring_node_rst_n      (ring_node_rst_n),
        .ring_handshake_rst_n (ring_handshake_rst_n),
        .core_handshake_rst_n (core_handshake_rst_n)
    );

    wire ingress_rst_n = top_rst_n[0];
    wire regs_rst_n    = top_rst_n[1];
    wire final_rst_n   = top_rst_n[2];

    // ------------------------------------------------------------------------
    // Register ring and registers
    // ------------------------------------------------------------------------
    wire        request_toggle;
    wire        request_write;
    wire [7:0]  request_address;
    wire [31:0] request_data;
    wire        acknowledge_toggle;
    wire [31:0] acknowledge_data;

    shuf_ring_node u_ring (
        .clk                (ring_clk),
        .rst_n              (ring_node_rst_n),
        .handshake_rst_n    (ring_handshake_rst_n),
        .ring_in            (ring_in),
        .ring_out           (ring_out),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data)
    );

    wire [7:0]   cfg_link_enable;
    wire [7:0]   cfg_error_clear;
    wire [7:0]   stat_link_up;
    wire [7:0]   stat_aligned;
    wire [7:0]   stat_error;
    wire [7:0]   stat_crc_error;
    wire [127:0] bounds;
    wire [35:0]  destinations;
    wire         row_counted;

    wire distinct_beat = m_distinct_tvalid & m_distinct_tready & ~m_distinct_tdata[127];
    wire spill_beat    = m_spill_tvalid & m_spill_tready & ~m_spill_tdata[127];

    shuf_regs u_regs (
        .clk                (core_clk),
        .rst_n              (regs_rst_n),
        .handshake_rst_n    (core_handshake_rst_n),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data),
        .cfg_link_enable    (cfg_link_enable),
        .cfg_error_clear    (cfg_error_clear),
        .stat_link_up       (stat_link_up),
        .stat_aligned       (stat_aligned),
        .stat_error         (stat_error),
        .stat_crc_error     (stat_crc_error),
        .bounds             (bounds),
        .destinations       (destinations),
        .row_counted        (row_counted),
        .distinct_beat      (distinct_beat),
        .spill_beat         (spill_beat)
    );

    // ------------------------------------------------------------------------
    // Ingress, local set and router
    // ------------------------------------------------------------------------
    wire [7:0]   buffer_room;
    wire [7:0]   buffer_write;
    wire [127:0] west_data;
    wire [127:0] east_data;
    wire         local_valid;
    wire [127:0] local_data;
    wire         local_release;

    shuf_ingress u_ingress (
        .clk           (core_clk),
        .rst_n         (ingress_rst_n),
        .s_row_tdata   (s_row_tdata),
        .s_row_tvalid  (s_row_tvalid),
        .s_row_tready  (s_row_tready),
        .s_row_tlast   (s_row_tlast),
        .bounds        (bounds),
        .destinations  (destinations),
        .buffer_room   (buffer_room),
        .local_release (local_release),
        .local_valid   (local_valid),
        .local_data    (local_data),
        .buffer_write  (buffer_write),
        .west_data     (west_data),
        .east_data     (east_data),
        .row_counted   (row_counted)
    );

    // ------------------------------------------------------------------------
    // Transmit buffers, links 0 to 3 on the west bus, 4 to 7 on the east bus
    // ------------------------------------------------------------------------
    wire [7:0]    txq_valid;
    wire [7:0]    txq_ready;
    wire [1023:0] txq_data;

    shuf_txbuf u_txbuf0 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[0]),
        .write_request (buffer_write[0]),
        .write_data    (west_data),
        .room          (buffer_room[0]),
        .txq_valid     (txq_valid[0]),
        .txq_data      (txq_data[0 +: 128]),
        .txq_ready     (txq_ready[0])
    );

    shuf_txbuf u_txbuf1 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[1]),
        .write_request (buffer_write[1]),
        .write_data    (west_data),
        .room          (buffer_room[1]),
        .txq_valid     (txq_valid[1]),
        .txq_data      (txq_data[128 +: 128]),
        .txq_ready     (txq_ready[1])
    );

    shuf_txbuf u_txbuf2 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[2]),
        .write_request (buffer_write[2]),
        .write_data    (west_data),
        .room          (buffer_room[2]),
        .txq_valid     (txq_valid[2]),
        .txq_data      (txq_data[256 +: 128]),
        .txq_ready     (txq_ready[2])
    );

    shuf_txbuf u_txbuf3 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[3]),
        .write_request (buffer_write[3]),
        .write_data    (west_data),
        .room          (buffer_room[3]),
        .txq_valid     (txq_valid[3]),
        .txq_data      (txq_data[384 +: 128]),
        .txq_ready     (txq_ready[3])
    );

    shuf_txbuf u_txbuf4 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[4]),
        .write_request (buffer_write[4]),
        .write_data    (east_data),
        .room          (buffer_room[4]),
        .txq_valid     (txq_valid[4]),
        .txq_data      (txq_data[512 +: 128]),
        .txq_ready     (txq_ready[4])
    );

    shuf_txbuf u_txbuf5 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[5]),
        .write_request (buffer_write[5]),
        .write_data    (east_data),
        .room          (buffer_room[5]),
        .txq_valid     (txq_valid[5]),
        .txq_data      (txq_data[640 +: 128]),
        .txq_ready     (txq_ready[5])
    );

    shuf_txbuf u_txbuf6 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[6]),
        .write_request (buffer_write[6]),
        .write_data    (east_data),
        .room          (buffer_room[6]),
        .txq_valid     (txq_valid[6]),
        .txq_data      (txq_data[768 +: 128]),
        .txq_ready     (txq_ready[6])
    );

    shuf_txbuf u_txbuf7 (
        .clk           (core_clk),
        .rst_n         (txbuf_rst_n[7]),
        .write_request (buffer_write[7]),
        .write_data    (east_data),
        .room          (buffer_room[7]),
        .txq_valid     (txq_valid[7]),
        .txq_data      (txq_data[896 +: 128]),
        .txq_ready     (txq_ready[7])
    );

    // ------------------------------------------------------------------------
    // Port partitions
    // ------------------------------------------------------------------------
    wire [1023:0] rxq_data;
    wire [7:0]    rxq_valid;
    wire [7:0]    rxq_commit;
    wire [7:0]    rxq_abort;
    wire [7:0]    rxq_release;
    wire [71:0]   rxq_free;

    shuf_port u_port0 (
        .rx_clk0         (p0_rx_clk0),
        .rx_clk1         (p0_rx_clk1),
        .rx_clk2         (p0_rx_clk2),
        .rx_clk3         (p0_rx_clk3),
        .rx_data0        (p0_rx_data0),
        .rx_data1        (p0_rx_data1),
        .rx_data2        (p0_rx_data2),
        .rx_data3        (p0_rx_data3),
        .rx_valid0       (p0_rx_valid0),
        .rx_valid1       (p0_rx_valid1),
        .rx_valid2       (p0_rx_valid2),
        .rx_valid3       (p0_rx_valid3),
        .tx_clk          (p0_tx_clk),
        .tx_data0        (p0_tx_data0),
        .tx_data1        (p0_tx_data1),
        .tx_data2        (p0_tx_data2),
        .tx_data3        (p0_tx_data3),
        .rx_rst_n        (p0_rx_rst_n),
        .tx_rst_n        (p0_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[0]),
        .txq_data        (txq_data[0 +: 128]),
        .txq_valid       (txq_valid[0]),
        .txq_ready       (txq_ready[0]),
        .rxq_data        (rxq_data[0 +: 128]),
        .rxq_valid       (rxq_valid[0]),
        .rxq_commit      (rxq_commit[0]),
        .rxq_abort       (rxq_abort[0]),
        .rxq_release     (rxq_release[0]),
        .rxq_free        (rxq_free[0 +: 9]),
        .cfg_link_enable (cfg_link_enable[0]),
        .cfg_error_clear (cfg_error_clear[0]),
        .stat_link_up    (stat_link_up[0]),
        .stat_aligned    (stat_aligned[0]),
        .stat_error      (stat_error[0]),
        .stat_crc_error  (stat_crc_error[0]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[0 +: 6]),
        .scan_out        (scan_out[0 +: 6])
    );

    shuf_port u_port1 (
        .rx_clk0         (p1_rx_clk0),
        .rx_clk1         (p1_rx_clk1),
        .rx_clk2         (p1_rx_clk2),
        .rx_clk3         (p1_rx_clk3),
        .rx_data0        (p1_rx_data0),
        .rx_data1        (p1_rx_data1),
        .rx_data2        (p1_rx_data2),
        .rx_data3        (p1_rx_data3),
        .rx_valid0       (p1_rx_valid0),
        .rx_valid1       (p1_rx_valid1),
        .rx_valid2       (p1_rx_valid2),
        .rx_valid3       (p1_rx_valid3),
        .tx_clk          (p1_tx_clk),
        .tx_data0        (p1_tx_data0),
        .tx_data1        (p1_tx_data1),
        .tx_data2        (p1_tx_data2),
        .tx_data3        (p1_tx_data3),
        .rx_rst_n        (p1_rx_rst_n),
        .tx_rst_n        (p1_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[1]),
        .txq_data        (txq_data[128 +: 128]),
        .txq_valid       (txq_valid[1]),
        .txq_ready       (txq_ready[1]),
        .rxq_data        (rxq_data[128 +: 128]),
        .rxq_valid       (rxq_valid[1]),
        .rxq_commit      (rxq_commit[1]),
        .rxq_abort       (rxq_abort[1]),
        .rxq_release     (rxq_release[1]),
        .rxq_free        (rxq_free[9 +: 9]),
        .cfg_link_enable (cfg_link_enable[1]),
        .cfg_error_clear (cfg_error_clear[1]),
        .stat_link_up    (stat_link_up[1]),
        .stat_aligned    (stat_aligned[1]),
        .stat_error      (stat_error[1]),
        .stat_crc_error  (stat_crc_error[1]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[6 +: 6]),
        .scan_out        (scan_out[6 +: 6])
    );

    shuf_port u_port2 (
        .rx_clk0         (p2_rx_clk0),
        .rx_clk1         (p2_rx_clk1),
        .rx_clk2         (p2_rx_clk2),
        .rx_clk3         (p2_rx_clk3),
        .rx_data0        (p2_rx_data0),
        .rx_data1        (p2_rx_data1),
        .rx_data2        (p2_rx_data2),
        .rx_data3        (p2_rx_data3),
        .rx_valid0       (p2_rx_valid0),
        .rx_valid1       (p2_rx_valid1),
        .rx_valid2       (p2_rx_valid2),
        .rx_valid3       (p2_rx_valid3),
        .tx_clk          (p2_tx_clk),
        .tx_data0        (p2_tx_data0),
        .tx_data1        (p2_tx_data1),
        .tx_data2        (p2_tx_data2),
        .tx_data3        (p2_tx_data3),
        .rx_rst_n        (p2_rx_rst_n),
        .tx_rst_n        (p2_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[2]),
        .txq_data        (txq_data[256 +: 128]),
        .txq_valid       (txq_valid[2]),
        .txq_ready       (txq_ready[2]),
        .rxq_data        (rxq_data[256 +: 128]),
        .rxq_valid       (rxq_valid[2]),
        .rxq_commit      (rxq_commit[2]),
        .rxq_abort       (rxq_abort[2]),
        .rxq_release     (rxq_release[2]),
        .rxq_free        (rxq_free[18 +: 9]),
        .cfg_link_enable (cfg_link_enable[2]),
        .cfg_error_clear (cfg_error_clear[2]),
        .stat_link_up    (stat_link_up[2]),
        .stat_aligned    (stat_aligned[2]),
        .stat_error      (stat_error[2]),
        .stat_crc_error  (stat_crc_error[2]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[12 +: 6]),
        .scan_out        (scan_out[12 +: 6])
    );

    shuf_port u_port3 (
        .rx_clk0         (p3_rx_clk0),
        .rx_clk1         (p3_rx_clk1),
        .rx_clk2         (p3_rx_clk2),
        .rx_clk3         (p3_rx_clk3),
        .rx_data0        (p3_rx_data0),
        .rx_data1        (p3_rx_data1),
        .rx_data2        (p3_rx_data2),
        .rx_data3        (p3_rx_data3),
        .rx_valid0       (p3_rx_valid0),
        .rx_valid1       (p3_rx_valid1),
        .rx_valid2       (p3_rx_valid2),
        .rx_valid3       (p3_rx_valid3),
        .tx_clk          (p3_tx_clk),
        .tx_data0        (p3_tx_data0),
        .tx_data1        (p3_tx_data1),
        .tx_data2        (p3_tx_data2),
        .tx_data3        (p3_tx_data3),
        .rx_rst_n        (p3_rx_rst_n),
        .tx_rst_n        (p3_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[3]),
        .txq_data        (txq_data[384 +: 128]),
        .txq_valid       (txq_valid[3]),
        .txq_ready       (txq_ready[3]),
        .rxq_data        (rxq_data[384 +: 128]),
        .rxq_valid       (rxq_valid[3]),
        .rxq_commit      (rxq_commit[3]),
        .rxq_abort       (rxq_abort[3]),
        .rxq_release     (rxq_release[3]),
        .rxq_free        (rxq_free[27 +: 9]),
        .cfg_link_enable (cfg_link_enable[3]),
        .cfg_error_clear (cfg_error_clear[3]),
        .stat_link_up    (stat_link_up[3]),
        .stat_aligned    (stat_aligned[3]),
        .stat_error      (stat_error[3]),
        .stat_crc_error  (stat_crc_error[3]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[18 +: 6]),
        .scan_out        (scan_out[18 +: 6])
    );

    shuf_port u_port4 (
        .rx_clk0         (p4_rx_clk0),
        .rx_clk1         (p4_rx_clk1),
        .rx_clk2         (p4_rx_clk2),
        .rx_clk3         (p4_rx_clk3),
        .rx_data0        (p4_rx_data0),
        .rx_data1        (p4_rx_data1),
        .rx_data2        (p4_rx_data2),
        .rx_data3        (p4_rx_data3),
        .rx_valid0       (p4_rx_valid0),
        .rx_valid1       (p4_rx_valid1),
        .rx_valid2       (p4_rx_valid2),
        .rx_valid3       (p4_rx_valid3),
        .tx_clk          (p4_tx_clk),
        .tx_data0        (p4_tx_data0),
        .tx_data1        (p4_tx_data1),
        .tx_data2        (p4_tx_data2),
        .tx_data3        (p4_tx_data3),
        .rx_rst_n        (p4_rx_rst_n),
        .tx_rst_n        (p4_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[4]),
        .txq_data        (txq_data[512 +: 128]),
        .txq_valid       (txq_valid[4]),
        .txq_ready       (txq_ready[4]),
        .rxq_data        (rxq_data[512 +: 128]),
        .rxq_valid       (rxq_valid[4]),
        .rxq_commit      (rxq_commit[4]),
        .rxq_abort       (rxq_abort[4]),
        .rxq_release     (rxq_release[4]),
        .rxq_free        (rxq_free[36 +: 9]),
        .cfg_link_enable (cfg_link_enable[4]),
        .cfg_error_clear (cfg_error_clear[4]),
        .stat_link_up    (stat_link_up[4]),
        .stat_aligned    (stat_aligned[4]),
        .stat_error      (stat_error[4]),
        .stat_crc_error  (stat_crc_error[4]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[24 +: 6]),
        .scan_out        (scan_out[24 +: 6])
    );

    shuf_port u_port5 (
        .rx_clk0         (p5_rx_clk0),
        .rx_clk1         (p5_rx_clk1),
        .rx_clk2         (p5_rx_clk2),
        .rx_clk3         (p5_rx_clk3),
        .rx_data0        (p5_rx_data0),
        .rx_data1        (p5_rx_data1),
        .rx_data2        (p5_rx_data2),
        .rx_data3        (p5_rx_data3),
        .rx_valid0       (p5_rx_valid0),
        .rx_valid1       (p5_rx_valid1),
        .rx_valid2       (p5_rx_valid2),
        .rx_valid3       (p5_rx_valid3),
        .tx_clk          (p5_tx_clk),
        .tx_data0        (p5_tx_data0),
        .tx_data1        (p5_tx_data1),
        .tx_data2        (p5_tx_data2),
        .tx_data3        (p5_tx_data3),
        .rx_rst_n        (p5_rx_rst_n),
        .tx_rst_n        (p5_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[5]),
        .txq_data        (txq_data[640 +: 128]),
        .txq_valid       (txq_valid[5]),
        .txq_ready       (txq_ready[5]),
        .rxq_data        (rxq_data[640 +: 128]),
        .rxq_valid       (rxq_valid[5]),
        .rxq_commit      (rxq_commit[5]),
        .rxq_abort       (rxq_abort[5]),
        .rxq_release     (rxq_release[5]),
        .rxq_free        (rxq_free[45 +: 9]),
        .cfg_link_enable (cfg_link_enable[5]),
        .cfg_error_clear (cfg_error_clear[5]),
        .stat_link_up    (stat_link_up[5]),
        .stat_aligned    (stat_aligned[5]),
        .stat_error      (stat_error[5]),
        .stat_crc_error  (stat_crc_error[5]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[30 +: 6]),
        .scan_out        (scan_out[30 +: 6])
    );

    shuf_port u_port6 (
        .rx_clk0         (p6_rx_clk0),
        .rx_clk1         (p6_rx_clk1),
        .rx_clk2         (p6_rx_clk2),
        .rx_clk3         (p6_rx_clk3),
        .rx_data0        (p6_rx_data0),
        .rx_data1        (p6_rx_data1),
        .rx_data2        (p6_rx_data2),
        .rx_data3        (p6_rx_data3),
        .rx_valid0       (p6_rx_valid0),
        .rx_valid1       (p6_rx_valid1),
        .rx_valid2       (p6_rx_valid2),
        .rx_valid3       (p6_rx_valid3),
        .tx_clk          (p6_tx_clk),
        .tx_data0        (p6_tx_data0),
        .tx_data1        (p6_tx_data1),
        .tx_data2        (p6_tx_data2),
        .tx_data3        (p6_tx_data3),
        .rx_rst_n        (p6_rx_rst_n),
        .tx_rst_n        (p6_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[6]),
        .txq_data        (txq_data[768 +: 128]),
        .txq_valid       (txq_valid[6]),
        .txq_ready       (txq_ready[6]),
        .rxq_data        (rxq_data[768 +: 128]),
        .rxq_valid       (rxq_valid[6]),
        .rxq_commit      (rxq_commit[6]),
        .rxq_abort       (rxq_abort[6]),
        .rxq_release     (rxq_release[6]),
        .rxq_free        (rxq_free[54 +: 9]),
        .cfg_link_enable (cfg_link_enable[6]),
        .cfg_error_clear (cfg_error_clear[6]),
        .stat_link_up    (stat_link_up[6]),
        .stat_aligned    (stat_aligned[6]),
        .stat_error      (stat_error[6]),
        .stat_crc_error  (stat_crc_error[6]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[36 +: 6]),
        .scan_out        (scan_out[36 +: 6])
    );

    shuf_port u_port7 (
        .rx_clk0         (p7_rx_clk0),
        .rx_clk1         (p7_rx_clk1),
        .rx_clk2         (p7_rx_clk2),
        .rx_clk3         (p7_rx_clk3),
        .rx_data0        (p7_rx_data0),
        .rx_data1        (p7_rx_data1),
        .rx_data2        (p7_rx_data2),
        .rx_data3        (p7_rx_data3),
        .rx_valid0       (p7_rx_valid0),
        .rx_valid1       (p7_rx_valid1),
        .rx_valid2       (p7_rx_valid2),
        .rx_valid3       (p7_rx_valid3),
        .tx_clk          (p7_tx_clk),
        .tx_data0        (p7_tx_data0),
        .tx_data1        (p7_tx_data1),
        .tx_data2        (p7_tx_data2),
        .tx_data3        (p7_tx_data3),
        .rx_rst_n        (p7_rx_rst_n),
        .tx_rst_n        (p7_tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (port_rst_n[7]),
        .txq_data        (txq_data[896 +: 128]),
        .txq_valid       (txq_valid[7]),
        .txq_ready       (txq_ready[7]),
        .rxq_data        (rxq_data[896 +: 128]),
        .rxq_valid       (rxq_valid[7]),
        .rxq_commit      (rxq_commit[7]),
        .rxq_abort       (rxq_abort[7]),
        .rxq_release     (rxq_release[7]),
        .rxq_free        (rxq_free[63 +: 9]),
        .cfg_link_enable (cfg_link_enable[7]),
        .cfg_error_clear (cfg_error_clear[7]),
        .stat_link_up    (stat_link_up[7]),
        .stat_aligned    (stat_aligned[7]),
        .stat_error      (stat_error[7]),
        .stat_crc_error  (stat_crc_error[7]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[42 +: 6]),
        .scan_out        (scan_out[42 +: 6])
    );

    // ------------------------------------------------------------------------
    // Receive buffers, merge, final set and outputs
    // ------------------------------------------------------------------------
    shuf_final u_final (
        .clk               (core_clk),
        .rst_n             (final_rst_n),
        .rxq_data          (rxq_data),
        .rxq_valid         (rxq_valid),
        .rxq_commit        (rxq_commit),
        .rxq_abort         (rxq_abort),
        .rxq_release       (rxq_release),
        .rxq_free          (rxq_free),
        .local_valid       (local_valid),
        .local_data        (local_data),
        .local_release     (local_release),
        .m_distinct_tdata  (m_distinct_tdata),
        .m_distinct_tvalid (m_distinct_tvalid),
        .m_distinct_tready (m_distinct_tready),
        .m_distinct_tlast  (m_distinct_tlast),
        .m_spill_tdata     (m_spill_tdata),
        .m_spill_tvalid    (m_spill_tvalid),
        .m_spill_tready    (m_spill_tready),
        .m_spill_tlast     (m_spill_tlast)
    );

    // Top chains 48 to 50 are stitched at scan insertion.
    assign scan_out[50:48] = 3'b000;

endmodule
