// ----------------------------------------------------------------------------
// shuf_port_tx_framer.v  Frame and status block sequencing on tx_clk
// ----------------------------------------------------------------------------
module shuf_port_tx_framer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         core_clk,
    input  wire         limit_check_n,
    input  wire         writer_rst_n,

    input  wire [3:0]   write_gray,
    output reg  [3:0]   read_gray,
    output reg  [7:0]   read_select,
    input  wire [127:0] read_row,

    input  wire [7:0]   core_end_count,
    input  wire [9:0]   status_word,
    input  wire [15:0]  limit_gray,

    output reg          rows_flushed,

    output reg  [5:0]   slot,
    output reg          pair_valid,
    output reg          pair_marker,
    output reg  [1:0]   pair_type,
    output reg  [127:0] pair_row,
    output reg  [15:0]  seq,
    output reg  [4:0]   frame_rows,
    output reg  [63:0]  status_payload,
    output reg  [63:0]  start_payload
);

    localparam [1:0] PAIR_IDLE  = 2'd0;
    localparam [1:0] PAIR_START = 2'd1;
    localparam [1:0] PAIR_ROW   = 2'd2;
    localparam [1:0] PAIR_TERM  = 2'd3;

    localparam [5:0] SLOT_LAST  = 6'd31;
    localparam [5:0] SLOT_PAUSE = 6'd32;

    // ------------------------------------------------------------------------
    // Crossings from core_clk
    // ------------------------------------------------------------------------
    wire [3:0]  write_gray_tx;
    wire [15:0] limit_gray_tx;

    shuf_sync_gray #(
        .WIDTH     (4)
    ) u_sync_write_pointer (
        .src_clk   (core_clk),
        .src_rst_n (writer_rst_n),
        .d         (write_gray),
        .clk       (clk),
        .rst_n     (rst_n),
        .q         (write_gray_tx)
    );

    // State, epoch and echo cross as one word under a request and
    // acknowledge handshake, so a status block never mixes two updates. The
    // core holds the word until this side has taken it. Both sides are reset
    // with the transmit FIFO, and the core offers its word once after every
    // reset, because this side's copy is lost with it.
    reg  [9:0] word_hold;
    reg        word_offered;
    reg        request;
    reg        acknowledge;
    reg  [9:0] word;
    reg        word_loaded;
    wire       acknowledge_core;
    wire       request_tx;

    always @(posedge core_clk) begin
        if (!writer_rst_n) begin
            word_hold    <= 10'd0;
            word_offered <= 1'b0;
            request      <= 1'b0;
        end else if (request == acknowledge_core && (!word_offered || word_hold != status_word)) begin
            word_hold    <= status_word;
            word_offered <= 1'b1;
            request      <= !request;
        end
    end

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_tx)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            word        <= 10'd0;
            word_loaded <= 1'b0;
            acknowledge <= 1'b0;
        end else if (request_tx != acknowledge) begin
            word        <= word_hold;
            word_loaded <= 1'b1;
            acknowledge <= request_tx;
        end
    end

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_acknowledge (
        .clk   (core_clk),
        .rst_n (writer_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_core)
    );

    // ------------------------------------------------------------------------
    // Link state and credit limit in tx_clk
    // ------------------------------------------------------------------------
    // link_up and the word that the blocks carry are registered together, so
    // every field of a status block belongs to one word
    reg         link_up;
    reg  [9:0]  block_word;
    reg         running;
    reg  [2:0]  up_age;
    reg  [15:0] limit;

    wire [1:0] block_state = block_word[1:0];
    wire [3:0] epoch       = block_word[5:2];
    wire [3:0] echo        = block_word[9:6];

    // The framer starts only after the word has been loaded, and the lanes
    // carry the zeros of reset until then, because the reset value of the
    // word is not the link's epoch
    wire       run_n       = rst_n & running;

    // The core's limit jumps to 0 some cycles after the link goes down, so
    // the copy here is held in reset from the moment this side sees down
    shuf_sync_gray #(
        .WIDTH     (16)
    ) u_sync_limit (
        .src_clk   (core_clk),
        .src_rst_n (limit_check_n),
        .d         (limit_gray),
        .clk       (clk),
        .rst_n     (rst_n & link_up),
        .q         (limit_gray_tx)
    );

    integer bit_index;
    reg [15:0] limit_binary;

    wire [3:0] write_pointer = {write_gray_tx[3], ^write_gray_tx[3:2], ^write_gray_tx[3:1], ^write_gray_tx[3:0]};

    always @(*) begin
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
            limit_binary[bit_index] = ^(limit_gray_tx >> bit_index);
    end

    // Status blocks report up only after up_age has run out, once the
    // limit's synchroniser has left reset and holds the new session's count;
    // until then they report aligned, which the peer ignores once up.
    always @(posedge clk) begin
        if (!rst_n) begin
            link_up    <= 1'b0;
            block_word <= 10'd0;
            running    <= 1'b0;
            up_age     <= 3'd0;
            limit      <= 16'd0;
        end else begin
            link_up    <= word[1:0] == 2'd2;
            block_word <= word;
            running    <= word_loaded;
            up_age     <= !link_up ? 3'd0 : (&up_age) ? up_age : up_age + 3'd1;
            limit      <= limit_binary;
        end
    end

    wire       status_up    = link_up & (&up_age);
    wire [1:0] status_state = status_up ? 2'd2 : link_up ? 2'd1 : block_state;
    wire [15:0] status_limit = status_up ? limit : 16'd0;

    // ------------------------------------------------------------------------
    // Slot schedule
    // ------------------------------------------------------------------------
    // slot 0 to 31 feeds the gearboxes half a block on each lane and slot 32
    // is the gearbox pause. A pair for lanes 0 and 1 is produced before even
    // slots and one for lanes 2 and 3 before odd slots, one stripe ahead.
    reg  [8:0] stripe;
    reg        produce;
    reg        produce_upper;
    reg        stripe_marker;

    // The slot decodes are registered from the next slot and stripe, so the
    // frame decisions start from flops
    wire [5:0] slot_next    = (slot == SLOT_PAUSE) ? 6'd0 : slot + 6'd1;
    wire [8:0] stripe_next  = produce_upper ? stripe + 9'd1 : stripe;
    wire       produce_data = produce & ~stripe_marker;

    always @(posedge clk) begin
        if (!run_n) begin
            slot          <= SLOT_PAUSE;
            stripe        <= 9'd1;
            produce       <= 1'b1;
            produce_upper <= 1'b0;
            stripe_marker <= 1'b0;
        end else begin
            slot          <= slot_next;
            stripe        <= stripe_next;
            produce       <= (slot_next != SLOT_LAST);
            produce_upper <= ~slot_next[0] & (slot_next != SLOT_PAUSE);
            stripe_marker <= (stripe_next == 9'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------
    reg        in_frame;
    reg        frame_ended;
    reg        row_ready;
    reg  [3:0] read_pointer;
    reg  [7:0] end_count;

    wire row_end       = read_row[127];
    wire frame_go_on   = (frame_rows == 5'd0) |
                         (~frame_rows[4] & ~frame_ended & row_ready);
    wire send_start    = produce_data & ~in_frame & link_up & row_ready;
    wire send_row      = produce_data & in_frame & link_up & frame_go_on;
    wire send_term     = produce_data & in_frame & link_up & ~frame_go_on;
    // A frame open when the link goes down is abandoned without a terminate
    wire abandon       = in_frame & ~link_up;
    // Rows of a new session are written at least four core cycles after the
    // up state leaves the core (a status block with a limit must come first),
    // more than the synchronisers' uncertainty, so they are never flushed
    wire flush         = ~in_frame & ~link_up & row_ready;
    wire pop           = send_row | flush;

    // Read pointer
    // row_ready is prepared for both outcomes of pop and the row mux is
    // driven from a one-hot copy of the pointer, to keep the pointer's
    // own fanout and the compare out of the decision path.
    wire [3:0]  read_pointer_step  = read_pointer + 4'd1;
    wire [3:0]  read_pointer_next  = pop ? read_pointer_step : read_pointer;
    wire        ready_after_step   = (read_pointer_step != write_pointer);
    wire        ready_after_hold   = (read_pointer != write_pointer);
    wire [15:0] seq_step           = seq + 16'd1;

    always @(posedge clk) begin
        if (!run_n) begin
            in_frame     <= 1'b0;
            frame_ended  <= 1'b0;
            frame_rows   <= 5'd0;
            row_ready    <= 1'b0;
            read_pointer <= 4'd0;
            read_select  <= 8'd1;
            read_gray    <= 4'd0;
            seq          <= 16'd0;
        end else begin
            if (send_start) begin
                in_frame    <= 1'b1;
                frame_ended <= 1'b0;
                frame_rows  <= 5'd0;
            end else if (send_row) begin
                frame_ended <= row_end;
                frame_rows  <= frame_rows + 5'd1;
            end else if (send_term | abandon) begin
                in_frame    <= 1'b0;
            end

            row_ready    <= pop ? ready_after_step : ready_after_hold;
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
            if (pop)
                read_select <= {read_select[6:0], read_select[7]};

            if (~link_up & ~in_frame)
                seq <= 16'd0;
            else if (send_row)
                seq <= seq_step;
        end
    end

    // End markers taken from the FIFO, sent or flushed. While the transmit
    // side is in reset the count is loaded from the core's count of accepted
    // markers, which covers markers that the reset drops. That count stops
    // within a few core cycles of the reset, because txq_ready falls with the
    // writer reset, and the reader stays in reset until well after the writer
    // has left it, so the last loads see a stable value and no synchroniser
    // is needed.
    wire [7:0] end_count_step = end_count + 8'd1;

    always @(posedge clk) begin
        if (!rst_n)
            end_count <= core_end_count;
        else if (pop & row_end)
            end_count <= end_count_step;
    end

    // Flushed rows, reported as a level until the next session
    always @(posedge clk) begin
        if (!rst_n)
            rows_flushed <= 1'b0;
        else if (flush)
            rows_flushed <= 1'b1;
        else if (link_up)
            rows_flushed <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Pair register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!run_n) begin
            pair_valid  <= 1'b0;
            pair_marker <= 1'b0;
            pair_type   <= PAIR_IDLE;
        end else begin
            pair_valid  <= produce_data;
            pair_marker <= produce & stripe_marker;
            pair_type   <= send_start ? PAIR_START :
                           send_row   ? PAIR_ROW   :
                           send_term  ? PAIR_TERM  :
                                        PAIR_IDLE;
        end
    end

    always @(posedge clk) begin
        if (send_row)
            pair_row <= read_row;
    end

    // ------------------------------------------------------------------------
    // Status block
    // ------------------------------------------------------------------------
    // seq clears only after an abandoned frame has closed, so it is masked
    // with the reported state to avoid a stale count in a block saying down
    wire [15:0] status_seq  = status_up ? seq : 16'd0;
    wire [55:0] status_body = {echo, epoch, status_seq, status_limit, end_count[5:0], status_state, 8'h1E};
    wire [7:0]  status_check;

    shuf_crc8_d56 u_status_check (
        .data (status_body),
        .crc  (status_check)
    );

    always @(posedge clk) begin
        if (!rst_n)
            status_payload <= 64'd0;
        else
            status_payload <= {status_check, status_body};
    end

    // Start block, with the same check over its body
    wire [55:0] start_body = {4'd0, epoch, seq, 16'd0, end_count[5:0], 2'b00, 8'h78};
    wire [7:0]  start_check;

    shuf_crc8_d56 u_start_check (
        .data (start_body),
        .crc  (start_check)
    );

    always @(posedge clk) begin
        if (!rst_n)
            start_payload <= 64'd0;
        else
            start_payload <= {start_check, start_body};
    end

    // Checks. They wait until rst_n has been low for 8 cycles: a random start
    // can hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            assert (!pair_valid || running);
            assert (status_state != 2'd2 || block_state == 2'd2);
            assert (status_state == 2'd2 || (status_limit == 16'd0 && status_seq == 16'd0));
        end
    end

endmodule
