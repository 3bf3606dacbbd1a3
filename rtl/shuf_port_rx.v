// ----------------------------------------------------------------------------
// shuf_port_rx.v  Receive half of a port partition
// ----------------------------------------------------------------------------
module shuf_port_rx #(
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
    input  wire         rx_rst_n,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         link_up,
    input  wire         link_restart,
    input  wire [3:0]   own_epoch,
    input  wire [3:0]   session_epoch,
    input  wire         rxq_release,
    input  wire [8:0]   rxq_free,

    output wire [127:0] rxq_data,
    output wire         rxq_valid,
    output wire         rxq_commit,
    output wire         rxq_abort,

    output wire         rx_aligned,
    output wire         rx_in_reset,
    output wire         rx_status_valid,
    output wire [1:0]   rx_status_state,
    output wire [15:0]  rx_status_limit,
    output wire [15:0]  rx_status_seq,
    output wire [5:0]   rx_status_ends,
    output wire [3:0]   rx_status_epoch,
    output wire [3:0]   rx_status_echo,
    output wire [15:0]  rx_limit_gray,
    output wire         rx_limit_check,
    output wire         rx_markers_missing,
    output reg          rx_error,
    output reg          rx_crc_error,
    output reg          rx_protocol_error
);

    function integer address_width;
        input integer depth;
        integer width;
        begin
            width = 0;
            while ((1 << width) < depth)
                width = width + 1;
            address_width = width;
        end
    endfunction

    localparam ADDR = address_width(DESKEW_DEPTH);

    wire [3:0]       lane_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    wire [127:0]     lane_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
    wire [3:0]       lane_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each FIFO side is reset from both resets, and the reader leaves reset
    // only after every lane writer has
    wire       link_rst_n = rx_rst_n && core_rst_n;
    wire [3:0] write_rst_n;
    wire       read_rst_n;
    wire       read_active;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_reset
            shuf_sync_reset u_sync_write_reset (
                .clk         (lane_clk[lane]),
                .rst_n_async (link_rst_n),
                .rst_n       (write_rst_n[lane])
            );
        end
    endgenerate

    shuf_sync_reset u_sync_read_reset (
        .clk         (core_clk),
        .rst_n_async (link_rst_n && (&write_rst_n)),
        .rst_n       (read_rst_n)
    );

    shuf_sync_bit #(.RESET_VALUE(1'b0)) u_sync_read_active (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (read_rst_n),
        .q     (read_active)
    );

    assign rx_in_reset = !read_active;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [3:0]          word_ready;
    wire [127:0]        word;
    wire [3:0]          word_take;
    wire [4*ADDR+3:0]   fifo_level;
    wire [3:0]          lane_locked;
    wire [3:0]          block_valid;
    wire [3:0]          block_marker;
    wire [3:0]          block_control;
    wire [3:0]          block_bad;
    wire [255:0]        block_payload;
    wire [3:0]          block_take;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            shuf_port_rx_deskew #(.ADDR(ADDR)) u_deskew (
                .rx_clk      (lane_clk[lane]),
                .write_rst_n (write_rst_n[lane]),
                .rx_data     (lane_data[32*lane +: 32]),
                .rx_valid    (lane_valid[lane]),
                .core_clk    (core_clk),
                .read_rst_n  (read_rst_n),
                .read_take   (word_take[lane]),
                .read_ready  (word_ready[lane]),
                .read_word   (word[32*lane +: 32]),
                .read_level  (fifo_level[(ADDR+1)*lane +: ADDR+1])
            );

            shuf_port_rx_lane #(.LANE(lane)) u_lane (
                .clk           (core_clk),
                .rst_n         (read_rst_n),
                .word_ready    (word_ready[lane]),
                .word          (word[32*lane +: 32]),
                .word_take     (word_take[lane]),
                .locked        (lane_locked[lane]),
                .block_valid   (block_valid[lane]),
                .block_marker  (block_marker[lane]),
                .block_control (block_control[lane]),
                .block_bad     (block_bad[lane]),
                .block_payload (block_payload[64*lane +: 64]),
                .block_take    (block_take[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Alignment and frame decoder
    // ------------------------------------------------------------------------

    wire         stripe_valid;
    wire [255:0] stripe_payload;
    wire [3:0]   stripe_data;
    wire [3:0]   stripe_start;
    wire [3:0]   stripe_term;
    wire [3:0]   stripe_status;
    wire [3:0]   stripe_same_count;
    wire [3:0]   stripe_same_state;
    wire         stripe_take;

    shuf_port_rx_align #(.ADDR(ADDR)) u_align (
        .clk               (core_clk),
        .rst_n             (read_rst_n),
        .lane_locked       (lane_locked),
        .lane_valid        (block_valid),
        .lane_marker       (block_marker),
        .lane_control      (block_control),
        .lane_bad          (block_bad),
        .lane_payload      (block_payload),
        .lane_level        (fifo_level),
        .lane_take         (block_take),
        .aligned           (rx_aligned),
        .stripe_valid      (stripe_valid),
        .stripe_payload    (stripe_payload),
        .stripe_data       (stripe_data),
        .stripe_start      (stripe_start),
        .stripe_term       (stripe_term),
        .stripe_status     (stripe_status),
        .stripe_same_count (stripe_same_count),
        .stripe_same_state (stripe_same_state),
        .stripe_take       (stripe_take)
    );

    wire [15:0]  accounted;
    wire         row_accept;
    wire         loss;
    wire         row_write;
    wire [127:0] row_data;
    wire         commit_request;
    wire         abort_request;
    wire         record_control;
    wire         check_start;
    wire         check_up;
    wire         check_down;
    wire [5:0]   check_distance;
    wire         later_rows;
    wire         later_check;
    wire [5:0]   ends_written;
    wire         resync_hold;
    wire         drop_request;
    wire         frame_ignored;
    wire         rows_lost;
    wire         protocol_error;

    shuf_port_rx_decode u_decode (
        .clk               (core_clk),
        .rst_n             (read_rst_n),
        .link_up           (link_up),
        .link_restart      (link_restart),
        .stripe_valid      (stripe_valid),
        .stripe_payload    (stripe_payload),
        .stripe_data       (stripe_data),
        .stripe_start      (stripe_start),
        .stripe_term       (stripe_term),
        .stripe_status     (stripe_status),
        .stripe_same_count (stripe_same_count),
        .stripe_same_state (stripe_same_state),
        .stripe_take       (stripe_take),
        .own_epoch         (own_epoch),
        .session_epoch     (session_epoch),
        .ends_written      (ends_written),
        .resync_hold       (resync_hold),
        .accounted         (accounted),
        .row_accept        (row_accept),
        .loss              (loss),
        .row_write         (row_write),
        .row_data          (row_data),
        .commit_request    (commit_request),
        .abort_request     (abort_request),
        .drop_request      (drop_request),
        .record_control    (record_control),
        .check_start       (check_start),
        .check_up          (check_up),
        .check_down        (check_down),
        .check_distance    (check_distance),
        .later_rows        (later_rows),
        .later_check       (later_check),
        .status_valid      (rx_status_valid),
        .status_state      (rx_status_state),
        .status_limit      (rx_status_limit),
        .status_seq        (rx_status_seq),
        .status_ends       (rx_status_ends),
        .status_epoch      (rx_status_epoch),
        .status_echo       (rx_status_echo),
        .frame_ignored     (frame_ignored),
        .rows_lost         (rows_lost),
        .protocol_error    (protocol_error)
    );

    // ------------------------------------------------------------------------
    // Receive queue and credit
    // ------------------------------------------------------------------------

    wire frame_aborted;
    wire marker_inserted;
    wire open_at_down;

    shuf_port_rx_credit u_credit (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .link_up         (link_up),
        .link_restart    (link_restart),
        .in_reset        (rx_in_reset),
        .accounted       (accounted),
        .row_accept      (row_accept),
        .loss            (loss),
        .row_write       (row_write),
        .row_data        (row_data),
        .commit_request  (commit_request),
        .abort_request   (abort_request),
        .drop_request    (drop_request),
        .record_control  (record_control),
        .check_start     (check_start),
        .check_up        (check_up),
        .check_down      (check_down),
        .check_distance  (check_distance),
        .later_rows      (later_rows),
        .later_check     (later_check),
        .rxq_data        (rxq_data),
        .rxq_valid       (rxq_valid),
        .rxq_commit      (rxq_commit),
        .rxq_abort       (rxq_abort),
        .rxq_release     (rxq_release),
        .rxq_free        (rxq_free),
        .limit_gray      (rx_limit_gray),
        .limit_check     (rx_limit_check),
        .ends_written    (ends_written),
        .resync_hold     (resync_hold),
        .markers_missing (rx_markers_missing),
        .frame_aborted   (frame_aborted),
        .marker_inserted (marker_inserted),
        .open_at_down    (open_at_down)
    );

    // ------------------------------------------------------------------------
    // Error pulses
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            rx_error          <= 1'b0;
            rx_crc_error      <= 1'b0;
            rx_protocol_error <= 1'b0;
        end else begin
            rx_error          <= frame_aborted || marker_inserted || open_at_down || frame_ignored
                                 || rows_lost || protocol_error;
            rx_crc_error      <= frame_aborted;
            rx_protocol_error <= protocol_error;
        end
    end

endmodule
