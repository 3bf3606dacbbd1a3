// ----------------------------------------------------------------------------
// shuf_port_tx_queue.v  Transmit queue acceptance, credits and FIFO rows
// ----------------------------------------------------------------------------
module shuf_port_tx_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         writer_rst_n,
    input  wire         writer_rst_next,
    input  wire         tx_reset_request_n,

    input  wire         tx_clk,
    input  wire         reader_rst_n,

    input  wire [127:0] txq_data,
    input  wire         txq_valid,
    output reg          txq_ready,

    input  wire         link_up,
    input  wire         link_up_next,
    input  wire [15:0]  peer_limit,
    input  wire         peer_limit_valid,

    output reg  [3:0]   write_gray,
    input  wire [3:0]   read_gray,
    input  wire [7:0]   read_select,
    output wire [127:0] read_row,

    output reg  [7:0]   end_count,
    output reg          rows_dropped
);

    reg  [127:0] rows [0:7];
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_gray_delayed;
    reg  [3:0]   read_pointer;
    reg  [15:0]  session_count;
    reg  [15:0]  room;
    reg          room_valid;
    reg          accept_last;
    reg          writer_running;

    wire accept = txq_valid & txq_ready;

    // Row storage
    // The slot at the write pointer is free whenever txq_ready is high, so it
    // is written in every such cycle and txq_valid stays out of the enable.
    reg  [7:0]   write_select;
    integer      write_index;

    always @(posedge clk) begin
        for (write_index = 0; write_index < 8; write_index = write_index + 1)
            if (write_select[write_index])
                rows[write_index] <= txq_data;
    end

    // Row mux, one-hot select from tx_clk
    integer row_index;
    reg [127:0] read_row_mux;

    always @(*) begin
        read_row_mux = 128'd0;
        for (row_index = 0; row_index < 8; row_index = row_index + 1)
            read_row_mux = read_row_mux | (rows[row_index] & {128{read_select[row_index]}});
    end

    assign read_row = read_row_mux;

    // Write pointer
    wire [3:0] write_pointer_next = write_pointer + {3'b000, accept};

    always @(posedge clk) begin
        if (!writer_rst_n) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // Read pointer from tx_clk
    wire [3:0] read_gray_core;

    shuf_sync_gray #(
        .WIDTH     (4)
    ) u_sync_read_pointer (
        .src_clk   (tx_clk),
        .src_rst_n (reader_rst_n),
        .d         (read_gray),
        .clk       (clk),
        .rst_n     (writer_rst_n),
        .q         (read_gray_core)
    );

    // The read pointer is frozen once a transmit reset is requested. The
    // reader is already in reset by then and its pointer falls to zero, which
    // must not reach the occupancy that decides rows_dropped below. The extra
    // stage covers one cycle of synchroniser uncertainty between the two paths.
    wire [3:0] read_binary;

    assign read_binary[3] = read_gray_delayed[3];
    assign read_binary[2] = ^read_gray_delayed[3:2];
    assign read_binary[1] = ^read_gray_delayed[3:1];
    assign read_binary[0] = ^read_gray_delayed[3:0];

    always @(posedge clk) begin
        if (!writer_rst_n) begin
            read_gray_delayed <= 4'd0;
            read_pointer      <= 4'd0;
        end else if (tx_reset_request_n) begin
            read_gray_delayed <= read_gray_core;
            read_pointer      <= read_binary;
        end
    end

    // FIFO room after this cycle's write
    wire [3:0] used      = write_pointer - read_pointer;
    wire       fifo_room = (used < 4'd7) | ((used == 4'd7) & ~accept);

    // Credit: rows of this session against the peer limit, modulo 2^16
    always @(posedge clk) begin
        if (!writer_rst_n) begin
            session_count <= 16'd0;
            room          <= 16'd0;
            room_valid    <= 1'b0;
            accept_last   <= 1'b0;
        end else begin
            session_count <= link_up ? session_count + {15'd0, accept} : 16'd0;
            room          <= peer_limit - session_count;
            room_valid    <= peer_limit_valid;
            accept_last   <= accept;
        end
    end

    // room lags the count by one cycle, so the accept of the last cycle and
    // of this one are both taken off it
    wire room_ahead  = ~room[15];
    wire room_min1   = room_ahead & (|room[14:0]);
    wire room_min2   = room_ahead & (|room[14:1]);
    wire room_min3   = room_ahead & ((|room[14:2]) | (&room[1:0]));
    wire credit_room = (accept_last & accept) ? room_min3 :
                       (accept_last | accept) ? room_min2 :
                                                room_min1;

    // write_select is txq_ready decoded with the next write pointer
    wire ready_next = writer_rst_next & link_up_next & room_valid & credit_room & fifo_room;

    always @(posedge clk) begin
        txq_ready <= ready_next;
        for (write_index = 0; write_index < 8; write_index = write_index + 1)
            write_select[write_index] <= ready_next & ({29'd0, write_pointer_next[2:0]} == write_index);
    end

    // End markers accepted since the core reset
    always @(posedge clk) begin
        if (!rst_n)
            end_count <= 8'd0;
        else if (accept & txq_data[127])
            end_count <= end_count + 8'd1;
    end

    // Rows lost to a transmit reset
    always @(posedge clk) begin
        if (!rst_n) begin
            writer_running <= 1'b0;
            rows_dropped   <= 1'b0;
        end else begin
            writer_running <= writer_rst_n;
            rows_dropped   <= writer_running & ~writer_rst_n & (used != 4'd0);
        end
    end

endmodule
