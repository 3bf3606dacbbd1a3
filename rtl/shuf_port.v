// ----------------------------------------------------------------------------
// shuf_port.v  Port partition: one link of four lanes
// ----------------------------------------------------------------------------
module shuf_port #(
    parameter DESKEW_DEPTH = 16
) (
    input  wire         rx_clk0,
    input  wire         rx_clk1,
    input  wire         rx_clk2,
    input  wire         rx_clk3,
    input  wire [31:0]  rx_data0,
    input  wire [31:0]  rx_data1,
    input  wire [31:0]  rx_data2,
    input  wire [31:0]  rx_data3,
    input  wire         rx_valid0,
    input  wire         rx_valid1,
    input  wire         rx_valid2,
    input  wire         rx_valid3,

    input  wire         tx_clk,
    output wire [31:0]  tx_data0,
    output wire [31:0]  tx_data1,
    output wire [31:0]  tx_data2,
    output wire [31:0]  tx_data3,

    input  wire         rx_rst_n,
    input  wire         tx_rst_n,

    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire [127:0] txq_data,
    input  wire         txq_valid,
    output wire         txq_ready,

    output wire [127:0] rxq_data,
    output wire         rxq_valid,
    output wire         rxq_commit,
    output wire         rxq_abort,
    input  wire         rxq_release,
    input  wire [8:0]   rxq_free,

    input  wire         cfg_link_enable,
    input  wire         cfg_error_clear,
    output wire         stat_link_up,
    output wire         stat_aligned,
    output reg          stat_error,
    output wire         stat_crc_error,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Transmit resets
    // ------------------------------------------------------------------------
    // The FIFO writer leaves reset after tx_rst_n and core_rst_n have both
    // been released, and the reader only after the writer. The writer's
    // reset is taken through a level synchroniser so that it is asserted on
    // a clock edge: the writer's flops and the rows_dropped check then see
    // the same cycle.
    wire tx_reset_core_async;
    wire tx_reset_request_n;
    wire writer_rst_next = core_rst_n & tx_reset_request_n;
    reg  writer_rst_n;
    wire reader_rst_n;
    wire tx_running;

    shuf_sync_reset u_sync_tx_reset_core (
        .clk         (core_clk),
        .rst_n_async (tx_rst_n),
        .rst_n       (tx_reset_core_async)
    );

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_tx_reset_request (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (tx_reset_core_async),
        .q     (tx_reset_request_n)
    );

    always @(posedge core_clk) begin
        writer_rst_n <= writer_rst_next;
    end

    shuf_sync_reset u_sync_tx_reset (
        .clk         (tx_clk),
        .rst_n_async (tx_rst_n & writer_rst_n),
        .rst_n       (reader_rst_n)
    );

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_tx_running (
        .clk   (core_clk),
        .rst_n (writer_rst_n),
        .d     (reader_rst_n),
        .q     (tx_running)
    );

    // ------------------------------------------------------------------------
    // Receive half
    // ------------------------------------------------------------------------
    wire        link_up;
    wire        link_up_next;
    wire        link_restart;
    wire [1:0]  link_state;
    wire [3:0]  epoch;
    wire [3:0]  peer_epoch;
    wire [3:0]  session_epoch;
    wire        session_lost;
    wire [15:0] peer_limit;
    wire        peer_limit_valid;

    wire        rx_aligned;
    wire        rx_in_reset;
    wire        rx_status_valid;
    wire [1:0]  rx_status_state;
    wire [15:0] rx_status_limit;
    wire [15:0] rx_status_seq;
    wire [5:0]  rx_status_ends;
    wire [3:0]  rx_status_epoch;
    wire [3:0]  rx_status_echo;
    wire [15:0] rx_limit_gray;
    wire        rx_limit_check;
    wire        rx_markers_missing;
    wire        rx_error;
    wire        rx_crc_error;
    wire        rx_protocol_error;

    shuf_port_rx #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_rx (
        .rx_clk0           (rx_clk0),
        .rx_clk1           (rx_clk1),
        .rx_clk2           (rx_clk2),
        .rx_clk3           (rx_clk3),
        .rx_data0          (rx_data0),
        .rx_data1          (rx_data1),
        .rx_data2          (rx_data2),
        .rx_data3          (rx_data3),
        .rx_valid0         (rx_valid0),
        .rx_valid1         (rx_valid1),
        .rx_valid2         (rx_valid2),
        .rx_valid3         (rx_valid3),
        .rx_rst_n          (rx_rst_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .link_up           (link_up),
        .link_restart      (link_restart),
        .own_epoch         (epoch),
        .session_epoch     (session_epoch),
        .rxq_release       (rxq_release),
        .rxq_free          (rxq_free),
        .rxq_data          (rxq_data),
        .rxq_valid         (rxq_valid),
        .rxq_commit        (rxq_commit),
        .rxq_abort         (rxq_abort),
        .rx_aligned        (rx_aligned),
        .rx_in_reset       (rx_in_reset),
        .rx_status_valid   (rx_status_valid),
        .rx_status_state   (rx_status_state),
        .rx_status_limit   (rx_status_limit),
        .rx_status_seq     (rx_status_seq),
        .rx_status_ends    (rx_status_ends),
        .rx_status_epoch   (rx_status_epoch),
        .rx_status_echo    (rx_status_echo),
        .rx_limit_gray     (rx_limit_gray),
        .rx_limit_check    (rx_limit_check),
        .rx_markers_missing (rx_markers_missing),
        .rx_error          (rx_error),
        .rx_crc_error      (rx_crc_error),
        .rx_protocol_error (rx_protocol_error)
    );

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------
    shuf_port_link u_link (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .cfg_link_enable   (cfg_link_enable),
        .rx_aligned        (rx_aligned),
        .rx_in_reset       (rx_in_reset),
        .tx_in_reset       (~tx_running),
        .rx_protocol_error (rx_protocol_error),
        .markers_missing   (rx_markers_missing),
        .rx_status_valid   (rx_status_valid),
        .rx_status_state   (rx_status_state),
        .rx_status_limit   (rx_status_limit),
        .rx_status_epoch   (rx_status_epoch),
        .rx_status_echo    (rx_status_echo),
        .link_up           (link_up),
        .link_up_next      (link_up_next),
        .link_restart      (link_restart),
        .state             (link_state),
        .epoch             (epoch),
        .peer_epoch        (peer_epoch),
        .session_epoch     (session_epoch),
        .session_lost      (session_lost),
        .peer_limit        (peer_limit),
        .peer_limit_valid  (peer_limit_valid)
    );

    // ------------------------------------------------------------------------
    // Transmit half
    // ------------------------------------------------------------------------
    wire rows_dropped;
    wire rows_flushed;

    shuf_port_tx u_tx (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .writer_rst_n       (writer_rst_n),
        .writer_rst_next    (writer_rst_next),
        .tx_reset_request_n (tx_reset_request_n),
        .tx_clk             (tx_clk),
        .reader_rst_n       (reader_rst_n),
        .txq_data           (txq_data),
        .txq_valid          (txq_valid),
        .txq_ready          (txq_ready),
        .link_up            (link_up),
        .link_up_next       (link_up_next),
        .status_word        ({peer_epoch, epoch, link_state}),
        .peer_limit         (peer_limit),
        .peer_limit_valid   (peer_limit_valid),
        .rx_limit_gray      (rx_limit_gray),
        .rx_limit_check     (rx_limit_check),
        .rows_dropped       (rows_dropped),
        .rows_flushed       (rows_flushed),
        .tx_data0           (tx_data0),
        .tx_data1           (tx_data1),
        .tx_data2           (tx_data2),
        .tx_data3           (tx_data3)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    reg rows_flushed_last;

    wire error_event = rx_error | rx_protocol_error | session_lost | rows_dropped | (rows_flushed & ~rows_flushed_last);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            rows_flushed_last <= 1'b0;
            stat_error        <= 1'b0;
        end else begin
            rows_flushed_last <= rows_flushed;
            if (error_event)
                stat_error <= 1'b1;
            else if (cfg_error_clear)
                stat_error <= 1'b0;
        end
    end

    assign stat_link_up   = link_up;
    assign stat_aligned   = rx_aligned;
    assign stat_crc_error = rx_crc_error;

    // Scan chains are stitched after synthesis
    assign scan_out = 6'd0;

endmodule
