// ----------------------------------------------------------------------------
// shuf_port_tx.v  Transmit half of the port partition
// ----------------------------------------------------------------------------
module shuf_port_tx (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         writer_rst_n,
    input  wire         writer_rst_next,
    input  wire         tx_reset_request_n,

    input  wire         tx_clk,
    input  wire         reader_rst_n,

    input  wire [127:0] txq_data,
    input  wire         txq_valid,
    output wire         txq_ready,

    input  wire         link_up,
    input  wire         link_up_next,
    input  wire [9:0]   status_word,
    input  wire [15:0]  peer_limit,
    input  wire         peer_limit_valid,
    input  wire [15:0]  rx_limit_gray,
    input  wire         rx_limit_check,

    output wire         rows_dropped,
    output wire         rows_flushed,

    output wire [31:0]  tx_data0,
    output wire [31:0]  tx_data1,
    output wire [31:0]  tx_data2,
    output wire [31:0]  tx_data3
);

    wire [3:0]   write_gray;
    wire [3:0]   read_gray;
    wire [7:0]   read_select;
    wire [127:0] read_row;
    wire [7:0]   core_end_count;

    wire [5:0]   slot;
    wire         pair_valid;
    wire         pair_marker;
    wire [1:0]   pair_type;
    wire [127:0] pair_row;
    wire [15:0]  seq;
    wire [4:0]   frame_rows;
    wire [63:0]  status_payload;
    wire [63:0]  start_payload;
    wire         rows_flushed_tx;

    // Core side and FIFO rows
    shuf_port_tx_queue u_queue (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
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
        .peer_limit         (peer_limit),
        .peer_limit_valid   (peer_limit_valid),
        .write_gray         (write_gray),
        .read_gray          (read_gray),
        .read_select        (read_select),
        .read_row           (read_row),
        .end_count          (core_end_count),
        .rows_dropped       (rows_dropped)
    );

    // Framer
    shuf_port_tx_framer u_framer (
        .clk            (tx_clk),
        .rst_n          (reader_rst_n),
        .core_clk       (core_clk),
        .limit_check_n  (core_rst_n & rx_limit_check),
        .writer_rst_n   (writer_rst_n),
        .write_gray     (write_gray),
        .read_gray      (read_gray),
        .read_select    (read_select),
        .read_row       (read_row),
        .core_end_count (core_end_count),
        .status_word    (status_word),
        .limit_gray     (rx_limit_gray),
        .rows_flushed   (rows_flushed_tx),
        .slot           (slot),
        .pair_valid     (pair_valid),
        .pair_marker    (pair_marker),
        .pair_type      (pair_type),
        .pair_row       (pair_row),
        .seq            (seq),
        .frame_rows     (frame_rows),
        .status_payload (status_payload),
        .start_payload  (start_payload)
    );

    // Lanes
    shuf_port_tx_stripe u_stripe (
        .clk            (tx_clk),
        .rst_n          (reader_rst_n),
        .slot           (slot),
        .pair_valid     (pair_valid),
        .pair_marker    (pair_marker),
        .pair_type      (pair_type),
        .pair_row       (pair_row),
        .frame_rows     (frame_rows),
        .status_payload (status_payload),
        .start_payload  (start_payload),
        .tx_data0       (tx_data0),
        .tx_data1       (tx_data1),
        .tx_data2       (tx_data2),
        .tx_data3       (tx_data3)
    );

    // Flush report back to core_clk
    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_rows_flushed (
        .clk   (core_clk),
        .rst_n (writer_rst_n),
        .d     (rows_flushed_tx),
        .q     (rows_flushed)
    );

endmodule
