// ----------------------------------------------------------------------------
// shuf_tb_link.v  Lane loopback model and transmit monitor of one link
// ----------------------------------------------------------------------------
module shuf_tb_link (
    input  wire [3:0]   port,
    input  wire         tx_clk,
    input  wire         tx_rst_n,
    input  wire         core_rst_n,
    input  wire [127:0] tx_data,
    input  wire [3:0]   rx_clk,
    output wire [127:0] rx_data,
    output wire [3:0]   rx_valid,

    // lane delays in words
    input  wire [31:0]  base_delay,
    input  wire [31:0]  extra_delay,
    input  wire [31:0]  skew,
    input  wire         gap_enable,

    // routing tables, for the destination check
    input  wire [127:0] bounds,
    input  wire [35:0]  dest,

    // error injection requests, one flip per count step
    input  wire [7:0]   flip_data_req,
    input  wire [7:0]   flip_marker_req,
    input  wire [7:0]   flip_status_req,
    input  wire [7:0]   flip_random_req,
    input  wire [7:0]   flip_term_req,
    input  wire [7:0]   forge_status_req,
    input  wire [7:0]   forge_start_req,
    input  wire [7:0]   forge_term_req,
    output reg  [7:0]   flip_data_done,
    output reg  [7:0]   flip_marker_done,
    output reg  [7:0]   flip_status_done,
    output reg  [7:0]   flip_random_done,
    output reg  [7:0]   flip_term_done,
    output reg  [7:0]   forge_status_done,
    output reg  [7:0]   forge_start_done,
    output reg  [7:0]   forge_term_done,

    // frames moved one block later, the first one optionally with the
    // previous session's epoch
    input  wire [7:0]   shift_req,
    input  wire [7:0]   stale_req,
    input  wire [3:0]   shift_length,
    input  wire         shift_after_marker,
    output reg  [7:0]   shift_done,
    output reg  [7:0]   stale_done,
    output reg  [31:0]  stale_key_rows,

    // status blocks after a stale frame forged to say aligned
    input  wire [7:0]   hush_req,
    output reg  [7:0]   hush_done,

    // random words on every lane from garble's rise until the first marker
    // after its fall, and each lane's bits late by its bit_delay field
    input  wire         garble,
    input  wire [19:0]  bit_delay,
    output reg  [63:0]  clean_ps,
    output reg  [63:0]  marker_ps,
    output reg  [63:0]  state_ps,
    // status block checks, a forged state down, and lock at the first
    // marker after a transmit reset
    input  wire         quick_lock,
    input  wire         epoch_check,
    input  wire         room_check,
    input  wire [15:0]  room,
    input  wire [7:0]   forge_down_req,
    output reg  [7:0]   forge_down_done,
    output reg  [63:0]  status_last,
    output reg  [31:0]  status_blocks,
    output reg  [31:0]  room_blocks,
    output reg  [31:0]  quick_locks,

    // monitor view
    output reg  [31:0]  key_rows,
    output reg  [31:0]  end_markers,
    output reg  [31:0]  frames,
    output reg          frame_open,
    output reg          aligned,
    output reg  [31:0]  restarts,
    output reg  [31:0]  errors
);

    localparam DEPTH = 4096;

    // ------------------------------------------------------------------------
    // Lane FIFOs
    // ------------------------------------------------------------------------
    reg [31:0] fifo [0:4*DEPTH-1];
    reg [31:0] wr_ptr [0:3];
    reg [31:0] rd_ptr [0:3];

    integer lane;
    integer init_index;

    initial begin
        for (init_index = 0; init_index < 4; init_index = init_index + 1) begin
            wr_ptr[init_index] = 32'd0;
            rd_ptr[init_index] = 32'd0;
        end
        flip_data_done = 8'd0;
        flip_marker_done = 8'd0;
        flip_status_done = 8'd0;
        flip_random_done = 8'd0;
        flip_term_done = 8'd0;
        forge_status_done = 8'd0;
        forge_start_done = 8'd0;
        forge_term_done = 8'd0;
        shift_done = 8'd0;
        stale_done = 8'd0;
        stale_key_rows = 32'd0;
        key_rows = 32'd0;
        end_markers = 32'd0;
        frames = 32'd0;
        frame_open = 1'b0;
        aligned = 1'b0;
        restarts = 32'd0;
        last_epoch = 5'd0;
        errors = 32'd0;
    end

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t link %0d: %0s", $time, port, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Receive lanes
    // ------------------------------------------------------------------------
    genvar rx_lane;
    generate
        for (rx_lane = 0; rx_lane < 4; rx_lane = rx_lane + 1) begin : g_rx
            wire [31:0] threshold = base_delay + extra_delay + skew[8*rx_lane +: 8];
            wire [31:0] level = wr_ptr[rx_lane] - rd_ptr[rx_lane];
            reg  [31:0] lane_data = 32'd0;
            reg         lane_valid = 1'b0;
            reg  [31:0] pin_data = 32'd0;
            reg         pin_valid = 1'b0;
            reg  [31:0] source;
            reg  [31:0] last_source = 32'd0;
            reg  [63:0] delayed;
            wire [4:0]  delay_bits = bit_delay[5*rx_lane +: 5];

            // words change on the falling edge, away from the edge that
            // takes them
            always @(negedge rx_clk[rx_lane]) begin
                pin_data <= lane_data;
                pin_valid <= lane_valid;
            end

            assign rx_data[32*rx_lane +: 32] = pin_data;
            assign rx_valid[rx_lane] = pin_valid;

            // A lane gives a word whenever it has one beyond its delay, so its
            // rx_valid gaps come from its own clock's surplus over tx_clk and
            // fall at different times on each lane, with one word of wander.
            // With gap_enable a lane that is one word ahead may also skip a
            // cycle, which gives up to two words of wander.
            always @(posedge rx_clk[rx_lane]) begin
                if (level > threshold && !(gap_enable && level == threshold + 1 && $urandom % 8 == 0)) begin
                    source = fifo[rx_lane * DEPTH + rd_ptr[rx_lane] % DEPTH];
                    if (relocking && rd_ptr[rx_lane] < clean_from[rx_lane])
                        source = $urandom;
                    delayed = {source, last_source} >> (6'd32 - {1'b0, delay_bits});
                    lane_data <= delayed[31:0];
                    last_source = source;
                    lane_valid <= 1'b1;
                    relock_times(rx_lane, rd_ptr[rx_lane]);
                    rd_ptr[rx_lane] = rd_ptr[rx_lane] + 1;
                end else begin
                    lane_data <= $urandom;
                    lane_valid <= 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Relock after random words
    // ------------------------------------------------------------------------
    // A lane sends real words again from the one that holds the end of the
    // first marker written after garble falls, so clean blocks start right
    // after a marker. The times kept are the first clean word on any lane,
    // the last lane's word that ends the next marker, and the first status
    // block after that with state aligned or up.
    reg         relocking;
    reg [31:0]  clean_from [0:3];
    reg [31:0]  next_marker [0:3];
    reg [3:0]   resume_armed;
    reg [3:0]   marker_watch;
    reg [3:0]   marker_sent;

    initial begin
        relocking = 1'b0;
        resume_armed = 4'd0;
        marker_watch = 4'd0;
        marker_sent = 4'd0;
        clean_ps = 64'd0;
        marker_ps = 64'd0;
        state_ps = 64'd0;
        for (init_index = 0; init_index < 4; init_index = init_index + 1) begin
            clean_from[init_index] = 32'd0;
            next_marker[init_index] = 32'd0;
        end
    end

    always @(posedge garble) begin
        relocking = 1'b1;
        resume_armed = 4'd0;
        marker_watch = 4'd0;
        marker_sent = 4'd0;
        clean_ps = 64'd0;
        marker_ps = 64'd0;
        state_ps = 64'd0;
        for (init_index = 0; init_index < 4; init_index = init_index + 1)
            clean_from[init_index] = 32'hFFFFFFFF;
    end

    always @(negedge garble) begin
        resume_armed = 4'hF;
    end

    function [63:0] now_ps(input integer unused);
        begin
            now_ps = $realtime * 1000.0;
        end
    endfunction

    // a marker written to the lane FIFO, ending in word marker_word
    task relock_marker(input integer marker_lane, input [31:0] marker_word);
        begin
            if (resume_armed[marker_lane]) begin
                clean_from[marker_lane] = marker_word;
                resume_armed[marker_lane] = 1'b0;
                marker_watch[marker_lane] = 1'b1;
            end else if (marker_watch[marker_lane] && marker_word > clean_from[marker_lane]) begin
                next_marker[marker_lane] = marker_word;
                marker_watch[marker_lane] = 1'b0;
            end
        end
    endtask

    // a word that a receive lane sends
    task relock_times(input integer send_lane, input [31:0] send_word);
        begin
            if (relocking && send_word == clean_from[send_lane] && clean_ps == 64'd0)
                clean_ps = now_ps(0);
            if (relocking && !resume_armed[send_lane] && !marker_watch[send_lane] && !marker_sent[send_lane]
                && clean_from[send_lane] != 32'hFFFFFFFF && send_word == next_marker[send_lane]) begin
                marker_sent[send_lane] = 1'b1;
                if (marker_sent == 4'hF)
                    marker_ps = now_ps(0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit monitor state
    // ------------------------------------------------------------------------
    reg [127:0] bit_buffer [0:3];
    integer     bit_count [0:3];
    reg         locked [0:3];
    integer     good_run [0:3];
    integer     window_count [0:3];
    integer     window_bad [0:3];
    reg [57:0]  history [0:3];
    reg [57:0]  forge_history [0:3];

    // block queues: payload, header, marker flag, word and bit of payload bit 63
    reg [63:0]  queue_payload [0:3][0:15];
    reg [1:0]   queue_header [0:3][0:15];
    reg         queue_marker [0:3][0:15];
    reg [31:0]  queue_word [0:3][0:15];
    reg [4:0]   queue_bit [0:3][0:15];
    reg         queue_moved [0:3][0:15];
    reg         queue_stale [0:3][0:15];
    integer     queue_wr [0:3];
    integer     queue_rd [0:3];

    // frame parser
    reg         parse_sync;
    reg         in_frame;
    integer     frame_rows;
    reg         frame_half;
    reg [31:0]  frame_crc;
    reg [63:0]  row_low;
    reg [127:0] frame_row [0:15];
    reg [15:0]  frame_seq;
    reg         frame_stale;
    reg [4:0]   last_epoch;

    initial begin
        for (init_index = 0; init_index < 4; init_index = init_index + 1) begin
            bit_buffer[init_index] = 128'd0;
            bit_count[init_index] = 0;
            locked[init_index] = 1'b0;
            good_run[init_index] = 0;
            window_count[init_index] = 0;
            window_bad[init_index] = 0;
            history[init_index] = 58'd0;
            forge_history[init_index] = 58'd0;
            queue_wr[init_index] = 0;
            queue_rd[init_index] = 0;
        end
        parse_sync = 1'b0;
        in_frame = 1'b0;
        frame_rows = 0;
        frame_half = 1'b0;
        frame_crc = 32'd0;
        row_low = 64'd0;
        frame_seq = 16'd0;
        frame_stale = 1'b0;
        shift_active = 1'b0;
        shift_armed = 1'b0;
        shift_frames = 0;
        shift_lane = 0;
        carry_header = 2'd0;
        carry_payload = 64'd0;
        previous_header = 2'd0;
        previous_payload = 64'd0;
        track_frame = 1'b0;
        track_half = 1'b0;
        track_marker = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Coding functions
    // ------------------------------------------------------------------------
    function [31:0] crc32_step(input [31:0] crc, input [63:0] data);
        integer i;
        reg feedback;
        begin
            crc32_step = crc;
            for (i = 63; i >= 0; i = i - 1) begin
                feedback = crc32_step[31] ^ data[i];
                crc32_step = {crc32_step[30:0], 1'b0} ^ (32'h04C11DB7 & {32{feedback}});
            end
        end
    endfunction

    function [7:0] crc8(input [55:0] data);
        integer i;
        reg feedback;
        begin
            crc8 = 8'd0;
            for (i = 55; i >= 0; i = i - 1) begin
                feedback = crc8[7] ^ data[i];
                crc8 = {crc8[6:0], 1'b0} ^ (8'h07 & {8{feedback}});
            end
        end
    endfunction

    function [63:0] marker_payload(input [1:0] lane_number);
        begin
            marker_payload = {~{6'd0, lane_number}, 8'hDE, 8'h97, 8'h3E, {6'd0, lane_number}, 8'h21, 8'h68, 8'hC1};
        end
    endfunction

    function [3:0] destination(input [119:0] key);
        reg [15:0] route;
        integer r;
        integer range_index;
        begin
            route = key[15:0] ^ key[55:40] ^ key[95:80];
            range_index = 0;
            for (r = 0; r < 8; r = r + 1)
                if (bounds[16*r +: 16] <= route)
                    range_index = range_index + 1;
            destination = dest[4*range_index +: 4];
            if (destination > 4'd8)
                destination = 4'd8;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Error injection into words still held by a lane FIFO
    // ------------------------------------------------------------------------
    function flip_payload(input integer flip_lane, input integer slot, input integer payload_bit);
        integer position;
        integer word;
        begin
            position = queue_word[flip_lane][slot] * 32 + queue_bit[flip_lane][slot] - (63 - payload_bit);
            word = position / 32;
            if (word >= rd_ptr[flip_lane] && word < wr_ptr[flip_lane]) begin
                fifo[flip_lane * DEPTH + word % DEPTH] = fifo[flip_lane * DEPTH + word % DEPTH] ^ (32'd1 << (position % 32));
                flip_payload = 1'b1;
            end else begin
                flip_payload = 1'b0;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Forged blocks
    // ------------------------------------------------------------------------
    // A block is changed after scrambling by XORing the scrambled image of
    // the payload change into the lane FIFO. The image never dies out in a
    // self-synchronising scrambler, so it runs on through every later block
    // of the lane until the lane loses lock.
    reg [121:0] forge_window;

    task forge_block(input integer forge_lane, input [63:0] change, input integer last_word, input integer last_bit);
        integer k;
        integer position;
        integer word;
        begin
            forge_window = {64'd0, forge_history[forge_lane]};
            for (k = 0; k < 64; k = k + 1)
                forge_window[58 + k] = change[k] ^ forge_window[19 + k] ^ forge_window[k];
            forge_history[forge_lane] = forge_window[121:64];
            for (k = 0; k < 64; k = k + 1) begin
                if (forge_window[58 + k]) begin
                    position = last_word * 32 + last_bit - (63 - k);
                    word = position / 32;
                    if (word >= rd_ptr[forge_lane] && word < wr_ptr[forge_lane])
                        fifo[forge_lane * DEPTH + word % DEPTH] = fifo[forge_lane * DEPTH + word % DEPTH] ^ (32'd1 << (position % 32));
                    else
                        report("forged block already read from the lane FIFO");
                end
            end
        end
    endtask

    // A status block that says up becomes one that says aligned, with the
    // limit and sequence number that such a block carries (0), which an end
    // that is up ignores. A start block gets another session's epoch.
    function [63:0] forged_payload(input [63:0] payload);
        reg [63:0] forged;
        begin
            forged = payload;
            if (payload[7:0] == 8'h1E) begin
                forged[9:8] = 2'd1;
                forged[47:16] = 32'd0;
            end else begin
                forged[51:48] = payload[51:48] ^ 4'h8;
            end
            forged[63:56] = crc8(forged[55:0]);
            forged_payload = forged;
        end
    endfunction

    // A header is not scrambled, so a changed header is written directly
    task forge_header(input integer forge_lane, input [1:0] change, input integer last_word, input integer last_bit);
        integer k;
        integer position;
        integer word;
        begin
            for (k = 0; k < 2; k = k + 1) begin
                if (change[k]) begin
                    position = last_word * 32 + last_bit - 65 + k;
                    word = position / 32;
                    if (word >= rd_ptr[forge_lane] && word < wr_ptr[forge_lane])
                        fifo[forge_lane * DEPTH + word % DEPTH] = fifo[forge_lane * DEPTH + word % DEPTH] ^ (32'd1 << (position % 32));
                    else
                        report("forged header already read from the lane FIFO");
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames moved one block later
    // ------------------------------------------------------------------------
    // The design's own framer places every start block second in its pair of
    // blocks and every row's low half first. A peer may send any number of
    // status blocks between frames (section 5.4). This one repeats the
    // status block ahead of a start block on an odd lane and sends every
    // later block one place later, until two status blocks meet, when the
    // first takes the place of the second. The start block and each row's
    // high half then come first in their pairs. Markers keep their stripes.
    // Blocks are handled in stripe order, in which the lanes complete their
    // blocks in the same tx_clk cycle.
    reg         shift_active;
    reg         shift_armed;
    integer     shift_frames;
    integer     shift_lane;
    reg [1:0]   carry_header;
    reg [63:0]  carry_payload;
    reg [1:0]   previous_header;
    reg [63:0]  previous_payload;
    reg         track_frame;
    reg         track_half;
    reg         track_marker;
    reg         moved;
    reg [1:0]   moved_header;
    reg [63:0]  moved_payload;

    function is_control(input [1:0] header, input [63:0] payload, input [7:0] block_type);
        begin
            is_control = 1'b0;
            if (header == 2'b10 && payload[7:0] == block_type)
                is_control = crc8(payload[55:0]) == payload[63:56];
        end
    endfunction

    task shift_block(input integer block_lane, input integer block_slot, input [1:0] header, input [63:0] payload);
        reg is_status;
        reg is_start;
        begin
            moved = 1'b0;
            if (shift_active || shift_req != shift_done) begin
                is_status = is_control(header, payload, 8'h1E);
                is_start = is_control(header, payload, 8'h78);
                if (shift_active && block_lane != (shift_lane + 1) % 4)
                    report("moved blocks out of stripe order");

                // frames of the original stream, for the start after a marker
                if (is_start) begin
                    track_frame = 1'b1;
                    track_half = 1'b0;
                end else if (header == 2'b10 && payload[7:0] == 8'h87) begin
                    if (track_frame && track_marker && shift_req != shift_done)
                        shift_armed = 1'b1;
                    track_frame = 1'b0;
                end else if (header == 2'b01 && track_frame) begin
                    if (track_half)
                        track_marker = payload[63];
                    track_half = !track_half;
                end

                if (shift_active) begin
                    moved = 1'b1;
                    moved_header = carry_header;
                    moved_payload = carry_payload;
                    if (carry_header == 2'b10 && carry_payload[7:0] == 8'h87)
                        shift_frames = shift_frames + 1;
                    if (is_status && shift_frames >= shift_length && is_control(carry_header, carry_payload, 8'h1E)) begin
                        shift_active = 1'b0;
                    end else begin
                        carry_header = header;
                        carry_payload = payload;
                    end
                end else if (is_start && aligned && block_lane % 2 == 1 && (shift_armed || !shift_after_marker)
                             && is_control(previous_header, previous_payload, 8'h1E)) begin
                    moved = 1'b1;
                    moved_header = previous_header;
                    moved_payload = previous_payload;
                    carry_header = header;
                    carry_payload = payload;
                    if (stale_req != stale_done) begin
                        carry_payload[51:48] = payload[51:48] - 4'd1;
                        carry_payload[63:56] = crc8(carry_payload[55:0]);
                        queue_stale[block_lane][block_slot] = 1'b1;
                        stale_done = stale_done + 1;
                        if (hush_req != hush_done) begin
                            hush_active = 1'b1;
                            hush_starts = 0;
                        end
                    end
                    shift_active = 1'b1;
                    shift_armed = 1'b0;
                    shift_frames = 0;
                    shift_done = shift_done + 1;
                end
            end
            shift_lane = block_lane;
            previous_header = header;
            previous_payload = payload;
        end
    endtask

    task shift_reset;
        begin
            shift_active = 1'b0;
            shift_armed = 1'b0;
            track_frame = 1'b0;
            hush_active = 1'b0;
            freeze_armed = 1'b0;
            freeze_watch = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Status blocks ignored after a frame of another session
    // ------------------------------------------------------------------------
    // With hush_req ahead of hush_done, a frame given the previous epoch is
    // followed by status blocks forged to say aligned, up to the next start
    // block of the session. An end that is up ignores them (section 5.6), so
    // the start block's own marker check is the first to see a marker that
    // the ignored frame carried.
    reg         hush_active;
    integer     hush_starts;

    initial begin
        hush_done = 8'd0;
        hush_active = 1'b0;
        hush_starts = 0;
    end

    task hush_block(input [1:0] header, input [63:0] payload, input [63:0] sent_payload);
        begin
            if (freeze_watch && is_control(header, sent_payload, 8'h78))
                freeze_watch = 1'b0;
            if (freeze_req != freeze_done && is_control(header, sent_payload, 8'h78)
                && credit_limit - sent_payload[47:32] <= 16'd16)
                freeze_armed = 1'b1;
            if (hush_active && is_control(header, sent_payload, 8'h78)) begin
                hush_starts = hush_starts + 1;
                if (hush_starts == 2) begin
                    hush_active = 1'b0;
                    hush_done = hush_done + 1;
                end
            end else if ((hush_active || freeze_armed || freeze_watch) && is_control(header, sent_payload, 8'h1E)
                         && sent_payload[9:8] == 2'd2) begin
                forge_change = forged_payload(sent_payload) ^ payload;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Limit held after an aborted frame
    // ------------------------------------------------------------------------
    // With freeze_req ahead of freeze_done, the frame that uses up the last
    // credit that the design advertised gets a broken CRC-32, and the next
    // FREEZE_BLOCKS status blocks say aligned. The design then aborts the
    // frame and runs no marker check, so its limit must stand still
    // (section 5.7) and no frame may start. freeze_checked counts the status
    // blocks that showed the limit unchanged.
    //
    // Status blocks are forged as they arrive, but a frame is judged when
    // its stripe is complete, after the blocks beside its terminate block.
    // Forging therefore starts at the start block of every frame that could
    // reach the limit.
    localparam FREEZE_BLOCKS = 400;

    reg [7:0]   freeze_req;
    reg [7:0]   freeze_done;
    reg         freeze_armed;
    reg         freeze_watch;
    reg [15:0]  freeze_limit;
    reg [15:0]  credit_limit;
    integer     freeze_checked;

    initial begin
        freeze_req = 8'd0;
        freeze_done = 8'd0;
        freeze_armed = 1'b0;
        freeze_watch = 1'b0;
        freeze_limit = 16'd0;
        credit_limit = 16'd0;
        freeze_checked = 0;
    end

    task freeze_status(input [63:0] payload);
        begin
            if (payload[9:8] == 2'd2)
                credit_limit = payload[31:16];
            if (freeze_watch) begin
                if (payload[31:16] != freeze_limit) begin
                    report($sformatf("limit moved from %0d to %0d after an aborted frame with no marker check (payload %h)",
                                     freeze_limit, payload[31:16], payload));
                    freeze_watch = 1'b0;
                end else begin
                    freeze_checked = freeze_checked + 1;
                    if (freeze_checked == FREEZE_BLOCKS)
                        freeze_watch = 1'b0;
                end
            end
        end
    endtask

    task parser_reset;
        begin
            parse_sync = 1'b0;
            in_frame = 1'b0;
            frame_open = 1'b0;
            frame_half = 1'b0;
            frame_rows = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames whose terminate block is lost
    // ------------------------------------------------------------------------
    // This peer loses one frame's terminate block and sends the next frame's
    // start block straight after that frame's last row, which must end the
    // frame as aborted (section 5.8). It holds the frame back behind copies
    // of the status block ahead of it, drops its terminate block and the
    // status blocks after it, and sends the frame just ahead of the next
    // start block. With splice_first that start block comes first in its
    // decoder step, else second, beside the last row's high half. Later
    // blocks go out late until two status blocks meet and the first is
    // dropped. A frame that carries an end marker, or that is followed by
    // more than 48 status blocks, is sent whole and the next one is tried.
    localparam SPLICE_IDLE  = 2'd0;
    localparam SPLICE_HOLD  = 2'd1;
    localparam SPLICE_DRAIN = 2'd2;
    localparam SPLICE_DEPTH = 128;

    reg [7:0]   splice_req;
    reg         splice_first;
    reg [7:0]   splice_done;
    reg [119:0] splice_keys [0:15];
    integer     splice_rows;
    reg [1:0]   splice_state;
    reg [63:0]  splice_status;
    reg         splice_status_up;
    reg [1:0]   splice_header [0:SPLICE_DEPTH-1];
    reg [63:0]  splice_payload [0:SPLICE_DEPTH-1];
    integer     splice_wr;
    integer     splice_rd;
    integer     splice_cut;
    integer     splice_gap;
    reg         splice_whole;
    reg         splice_half;
    reg [63:0]  splice_low;

    initial begin
        splice_req = 8'd0;
        splice_first = 1'b0;
        splice_done = 8'd0;
        splice_rows = 0;
        splice_state = SPLICE_IDLE;
        splice_status = 64'd0;
        splice_status_up = 1'b0;
        splice_wr = 0;
        splice_rd = 0;
    end

    task splice_push(input [1:0] header, input [63:0] payload);
        begin
            if (splice_wr - splice_rd >= SPLICE_DEPTH)
                report("queue of held blocks overflows");
            splice_header[splice_wr % SPLICE_DEPTH] = header;
            splice_payload[splice_wr % SPLICE_DEPTH] = payload;
            splice_wr = splice_wr + 1;
        end
    endtask

    // The block that goes out in place of the current one
    task splice_send(input [1:0] header, input [63:0] payload, input [1:0] out_header, input [63:0] out_payload);
        begin
            if (out_header != header || out_payload != payload) begin
                moved = 1'b1;
                moved_header = out_header;
                moved_payload = out_payload;
            end
        end
    endtask

    task splice_block(input integer block_lane, input [1:0] header, input [63:0] payload);
        reg     is_status;
        reg     is_start;
        integer frame_blocks;
        begin
            is_status = is_control(header, payload, 8'h1E);
            is_start = is_control(header, payload, 8'h78);
            if (!aligned) begin
                splice_state = SPLICE_IDLE;
                splice_status_up = 1'b0;
            end

            case (splice_state)
                SPLICE_IDLE: begin
                    if (is_start && aligned && splice_status_up && splice_req != splice_done) begin
                        splice_wr = 0;
                        splice_rd = 0;
                        splice_cut = -1;
                        splice_gap = 0;
                        splice_rows = 0;
                        splice_half = 1'b0;
                        splice_whole = 1'b0;
                        splice_push(header, payload);
                        splice_send(header, payload, 2'b10, splice_status);
                        splice_state = SPLICE_HOLD;
                    end else if (is_status) begin
                        splice_status = payload;
                        splice_status_up = payload[9:8] == 2'd2;
                    end
                end

                // frame and the blocks after it held back
                SPLICE_HOLD: begin
                    splice_push(header, payload);
                    splice_send(header, payload, 2'b10, splice_status);
                    if (splice_cut < 0) begin
                        if (header == 2'b01) begin
                            if (splice_half) begin
                                if (payload[63] || splice_rows == 16)
                                    splice_whole = 1'b1;
                                else
                                    splice_keys[splice_rows] = {payload[55:0], splice_low};
                                splice_rows = splice_rows + 1;
                            end
                            splice_low = payload;
                            splice_half = !splice_half;
                        end else if (header == 2'b10 && payload[7:0] == 8'h87) begin
                            splice_cut = splice_wr - 1;
                            if (splice_half || splice_rows == 0)
                                splice_whole = 1'b1;
                        end else begin
                            splice_whole = 1'b1;
                            splice_state = SPLICE_DRAIN;
                        end
                    end else if (is_start && !splice_whole) begin
                        // the held frame goes out without its terminate
                        // block, just ahead of this one
                        frame_blocks = splice_cut;
                        splice_wr = splice_cut;
                        splice_push(header, payload);
                        if ((block_lane + frame_blocks) % 2 == (splice_first ? 0 : 1)) begin
                            moved = 1'b0;
                            splice_send(header, payload, splice_header[splice_rd % SPLICE_DEPTH], splice_payload[splice_rd % SPLICE_DEPTH]);
                            splice_rd = splice_rd + 1;
                        end
                        splice_done = splice_done + 1;
                        splice_state = SPLICE_DRAIN;
                    end else if (!is_status || splice_gap >= 48) begin
                        splice_whole = 1'b1;
                        splice_state = SPLICE_DRAIN;
                    end else begin
                        splice_gap = splice_gap + 1;
                    end
                end

                // held blocks out, one status block dropped where two meet
                SPLICE_DRAIN: begin
                    splice_push(header, payload);
                    if (splice_wr - splice_rd >= 2
                        && is_control(splice_header[splice_rd % SPLICE_DEPTH], splice_payload[splice_rd % SPLICE_DEPTH], 8'h1E)
                        && is_control(splice_header[(splice_rd + 1) % SPLICE_DEPTH], splice_payload[(splice_rd + 1) % SPLICE_DEPTH], 8'h1E))
                        splice_rd = splice_rd + 1;
                    splice_send(header, payload, splice_header[splice_rd % SPLICE_DEPTH], splice_payload[splice_rd % SPLICE_DEPTH]);
                    splice_rd = splice_rd + 1;
                    if (splice_rd == splice_wr)
                        splice_state = SPLICE_IDLE;
                end

                default: splice_state = SPLICE_IDLE;
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Status blocks with a sequence number behind
    // ------------------------------------------------------------------------
    // A status block that says up has its sequence number moved 5 rows
    // back, a protocol error of the session (section 5.8). With
    // behind_second the block is the second of its decoder step (lane 1 or
    // 3) and follows a status block, else the first (lane 0 or 2).
    // behind_partner tells whether the other block of that step was a status
    // block too.
    reg [7:0]   behind_req;
    reg         behind_second;
    reg [7:0]   behind_done;
    reg         behind_partner;
    reg         behind_waiting;
    reg         behind_lead_status;

    initial begin
        behind_req = 8'd0;
        behind_second = 1'b0;
        behind_done = 8'd0;
        behind_partner = 1'b0;
        behind_waiting = 1'b0;
        behind_lead_status = 1'b0;
    end

    function [63:0] behind_payload(input [63:0] payload);
        reg [63:0] forged;
        begin
            forged = payload;
            forged[47:32] = payload[47:32] - 16'd5;
            forged[63:56] = crc8(forged[55:0]);
            behind_payload = forged;
        end
    endfunction

    task behind_block(input integer block_lane, input [1:0] header, input [63:0] payload);
        reg is_status;
        begin
            is_status = is_control(header, payload, 8'h1E);
            if (block_lane % 2 == 1 && behind_waiting) begin
                behind_partner = is_status;
                behind_waiting = 1'b0;
            end
            if (behind_req != behind_done && aligned && is_status && payload[9:8] == 2'd2
                && (behind_second ? block_lane % 2 == 1 && behind_lead_status : block_lane % 2 == 0)) begin
                forge_change = behind_payload(payload) ^ payload;
                behind_done = behind_done + 1;
                behind_waiting = !behind_second;
                behind_partner = behind_second;
            end
            if (block_lane % 2 == 0)
                behind_lead_status = is_status;
        end
    endtask

    // ------------------------------------------------------------------------
    // Header and marker faults of one link
    // ------------------------------------------------------------------------
    // With fault_req ahead of fault_done, fault_mode picks the fault:
    //   FAULT_FRAME   every block of the next frame gets an invalid header
    //   FAULT_DATA    the next status block goes out with a data header
    //   FAULT_BURSTS  lane fault_lane gets two bursts of fault_count invalid
    //                 headers, from the 8th and the 104th block after its
    //                 next marker
    //   FAULT_MARKER  the 200th block after the next marker of lane
    //                 fault_lane is replaced by that lane's marker
    // Headers are not scrambled, so only the blocks named change. The two
    // bursts lie 32 blocks apart modulo 64, and markers come every 512
    // blocks, so one of them falls whole within one 64-block window of the
    // receiver's lock count whatever its phase. A marker written in place of
    // a block leaves the receiver's descrambler one block behind, which
    // spoils the next block of that lane. The key rows of the frame given
    // invalid headers are kept in fault_keys.
    localparam FAULT_FRAME  = 2'd0;
    localparam FAULT_DATA   = 2'd1;
    localparam FAULT_BURSTS = 2'd2;
    localparam FAULT_MARKER = 2'd3;

    reg [7:0]   fault_req;
    reg [7:0]   fault_done;
    reg [1:0]   fault_mode;
    integer     fault_lane;
    integer     fault_count;
    reg         fault_active;
    reg         fault_counting;
    integer     fault_blocks;
    reg         fault_status_up;
    reg [119:0] fault_keys [0:15];
    integer     fault_rows;
    reg         fault_half;
    reg [63:0]  fault_low;

    initial begin
        fault_req = 8'd0;
        fault_done = 8'd0;
        fault_mode = FAULT_FRAME;
        fault_lane = 0;
        fault_count = 15;
        fault_active = 1'b0;
        fault_counting = 1'b0;
        fault_blocks = 0;
        fault_status_up = 1'b0;
        fault_rows = 0;
        fault_half = 1'b0;
        fault_low = 64'd0;
    end

    // raw payload bits written directly
    task write_raw_payload(input integer raw_lane, input [63:0] value, input integer last_word, input integer last_bit);
        integer k;
        integer position;
        integer word;
        reg [31:0] mask;
        begin
            for (k = 0; k < 64; k = k + 1) begin
                position = last_word * 32 + last_bit - (63 - k);
                word = position / 32;
                mask = 32'd1 << (position % 32);
                if (word >= rd_ptr[raw_lane] && word < wr_ptr[raw_lane])
                    fifo[raw_lane * DEPTH + word % DEPTH] = value[k] ? fifo[raw_lane * DEPTH + word % DEPTH] | mask
                                                                     : fifo[raw_lane * DEPTH + word % DEPTH] & ~mask;
                else
                    report("raw block already read from the lane FIFO");
            end
        end
    endtask

    task fault_block(input integer block_lane, input integer block_slot, input integer last_word, input integer last_bit);
        reg [1:0]  header;
        reg [63:0] payload;
        reg        is_status;
        reg        is_start;
        begin
            header = queue_header[block_lane][block_slot];
            payload = queue_payload[block_lane][block_slot];
            is_status = !queue_marker[block_lane][block_slot] && is_control(header, payload, 8'h1E);
            is_start = !queue_marker[block_lane][block_slot] && is_control(header, payload, 8'h78);
            if (!aligned) begin
                fault_active = 1'b0;
                fault_counting = 1'b0;
                fault_status_up = 1'b0;
            end else if (fault_req != fault_done && !queue_moved[block_lane][block_slot]) begin
                case (fault_mode)
                    FAULT_FRAME: begin
                        if (!fault_active && is_start && fault_status_up) begin
                            fault_active = 1'b1;
                            fault_rows = 0;
                            fault_half = 1'b0;
                        end
                        if (fault_active) begin
                            forge_header(block_lane, 2'b01, last_word, last_bit);
                            if (header == 2'b01) begin
                                if (fault_half) begin
                                    if (payload[63])
                                        report("the frame given invalid headers carries an end marker");
                                    else if (fault_rows < 16)
                                        fault_keys[fault_rows] = {payload[55:0], fault_low};
                                    fault_rows = fault_rows + 1;
                                end
                                fault_low = payload;
                                fault_half = !fault_half;
                            end else if (header == 2'b10 && payload[7:0] == 8'h87) begin
                                fault_active = 1'b0;
                                fault_done = fault_done + 1;
                            end else if (!is_start) begin
                                report("block other than a row inside the frame given invalid headers");
                            end
                        end
                    end

                    FAULT_DATA: begin
                        if (is_status && fault_status_up) begin
                            forge_header(block_lane, 2'b11, last_word, last_bit);
                            fault_done = fault_done + 1;
                        end
                    end

                    default: begin
                        if (block_lane == fault_lane && queue_marker[block_lane][block_slot]) begin
                            if (fault_counting)
                                report("marker inside the blocks of a lane fault");
                            fault_counting = 1'b1;
                            fault_blocks = 0;
                        end else if (block_lane == fault_lane && fault_counting) begin
                            fault_blocks = fault_blocks + 1;
                            if (fault_mode == FAULT_BURSTS) begin
                                if ((fault_blocks >= 8 && fault_blocks < 8 + fault_count)
                                    || (fault_blocks >= 104 && fault_blocks < 104 + fault_count))
                                    forge_header(block_lane, 2'b01, last_word, last_bit);
                                if (fault_blocks == 104 + fault_count - 1) begin
                                    fault_counting = 1'b0;
                                    fault_done = fault_done + 1;
                                end
                            end else if (fault_blocks == 200) begin
                                write_raw_payload(block_lane, marker_payload(block_lane[1:0]), last_word, last_bit);
                                fault_counting = 1'b0;
                                fault_done = fault_done + 1;
                            end
                        end
                    end
                endcase
            end
            if (is_status)
                fault_status_up = payload[9:8] == 2'd2;
        end
    endtask

    // ------------------------------------------------------------------------
    // Marker frames lost whole
    // ------------------------------------------------------------------------
    // With lose_req ahead of lose_done, the next lose_frames frames (four
    // unless set) must each carry a lone end marker. The second is kept and
    // the others are lost with every block of theirs, and the kept one goes
    // out just ahead of the decoder step of the next frame's start block, the
    // one that resynchronises. Until then every block from the first start
    // block on is replaced by a copy of the status block ahead of it. The
    // receiver then sees the second frame end in the decoder step right
    // before that start block, whose marker check then counts the two markers
    // of the second frame (the lost first one, inserted, and its own) as they
    // are committed, and finds the others missing. The pairs of the second
    // frame keep their place within a decoder step, and the resynchronising
    // start block's step is the second of its stripe, so no empty decoder
    // step falls between the two. Later blocks go out late until two status
    // blocks meet and the first is dropped. The key rows of the
    // resynchronising frame are kept in lose_keys.
    //
    // With lose_follow the resynchronising frame is held back as well, up to
    // the start block of the frame after it, which then goes out as the last
    // block of the second stripe after the resynchronising start block's
    // stripe, behind copies of the status block ahead of it. That start block
    // reaches the decoder four or five core cycles after the resynchronising
    // one, as the resynchronisation begins, so it must wait. Its key rows are
    // kept in follow_keys. With follow_lane at 1 the start block goes out
    // two blocks earlier, second in the first decoder step of that stripe,
    // beside a copy of the status block, so that it reaches the decoder one
    // step sooner. A start block straight after the
    // terminate block would cost a step taken apart, whose hold debt
    // shortens the wait.
    //
    // An alignment marker among the late blocks, from the first kept block
    // to the last start block of the case, moves the blocks after it by a
    // stripe. One between the resynchronising start block and the next
    // delays that start block past the wait. Either sets lose_spoiled, and
    // the bench must then run the case again on a later frame.
    //
    // With lose_open the first frame is kept instead, carries key rows and
    // loses its terminate block, and the frames after it are lost up to the
    // next start block. The kept blocks go out directly ahead of that start
    // block, so that it ends the open frame. The kept key rows are in
    // open_keys.
    localparam LOSE_IDLE  = 2'd0;
    localparam LOSE_HOLD  = 2'd1;
    localparam LOSE_WAIT  = 2'd2;
    localparam LOSE_DRAIN = 2'd3;
    localparam LOSE_DEPTH = 64;

    reg [7:0]   lose_req;
    reg [7:0]   lose_done;
    integer     lose_frames;
    reg         lose_follow;
    reg         lose_open;
    reg         lose_spoiled;
    reg [119:0] lose_keys [0:15];
    integer     lose_rows;
    reg [119:0] follow_keys [0:15];
    integer     follow_rows;
    reg [1:0]   lose_state;
    reg [63:0]  lose_status;
    reg         lose_status_up;
    reg [1:0]   lose_header [0:LOSE_DEPTH-1];
    reg [63:0]  lose_payload [0:LOSE_DEPTH-1];
    integer     lose_wr;
    integer     lose_rd;
    integer     lose_frame;
    integer     lose_data;
    reg         lose_marker;
    reg         lose_keep;
    reg         lose_kept_term;
    integer     lose_pairs;
    integer     lose_first_lane;
    integer     lose_start_index;
    integer     lose_drop_from;
    reg         lose_track;
    reg         lose_half;
    reg [63:0]  lose_low;
    reg [1:0]   lose_previous_header;
    reg [63:0]  lose_previous_payload;
    reg         follow_keep;
    reg         follow_term;
    reg         follow_status_seen;
    reg [63:0]  follow_status;
    integer     follow_index;
    integer     follow_padding;
    integer     follow_lane;
    reg         follow_track;
    reg         follow_half;
    reg [63:0]  follow_low;
    reg [119:0] open_keys [0:15];
    integer     open_rows;
    reg         open_half;
    reg [63:0]  open_low;

    initial begin
        lose_req = 8'd0;
        lose_done = 8'd0;
        lose_frames = 4;
        lose_follow = 1'b0;
        lose_open = 1'b0;
        lose_spoiled = 1'b0;
        open_rows = 0;
        lose_rows = 0;
        follow_rows = 0;
        follow_keep = 1'b0;
        follow_track = 1'b0;
        follow_index = 0;
        follow_lane = 3;
        lose_state = LOSE_IDLE;
        lose_status = 64'd0;
        lose_status_up = 1'b0;
        lose_wr = 0;
        lose_rd = 0;
        lose_track = 1'b0;
        lose_previous_header = 2'd0;
        lose_previous_payload = 64'd0;
    end

    task lose_push(input [1:0] header, input [63:0] payload);
        begin
            if (lose_wr - lose_rd >= LOSE_DEPTH)
                report("queue of frames sent late overflows");
            lose_header[lose_wr % LOSE_DEPTH] = header;
            lose_payload[lose_wr % LOSE_DEPTH] = payload;
            lose_wr = lose_wr + 1;
        end
    endtask

    // key rows of the resynchronising frame and of the one after it, in
    // the order sent
    task lose_watch(input [1:0] header, input [63:0] payload);
        begin
            if (lose_track && header == 2'b01) begin
                if (lose_half && !payload[63] && lose_rows < 16) begin
                    lose_keys[lose_rows] = {payload[55:0], lose_low};
                    lose_rows = lose_rows + 1;
                end
                lose_low = payload;
                lose_half = !lose_half;
            end else if (lose_track && header == 2'b10 && payload[7:0] == 8'h87) begin
                lose_track = 1'b0;
            end

            if (follow_track && header == 2'b01) begin
                if (follow_half && !payload[63] && follow_rows < 16) begin
                    follow_keys[follow_rows] = {payload[55:0], follow_low};
                    follow_rows = follow_rows + 1;
                end
                follow_low = payload;
                follow_half = !follow_half;
            end else if (follow_track && header == 2'b10 && payload[7:0] == 8'h87) begin
                follow_track = 1'b0;
            end
        end
    endtask

    // alignment marker among the late blocks
    task lose_marker_between(input integer marker_lane);
        begin
            if (marker_lane == 0 && lose_state == LOSE_DRAIN && !lose_spoiled
                && lose_rd <= (lose_follow ? follow_index : lose_start_index)) begin
                lose_spoiled = 1'b1;
                if (lose_follow && lose_rd > lose_start_index)
                    $display("INFO %0t link %0d: alignment marker between the resynchronising start block and the next one, case spoiled",
                             $time, port);
                else
                    $display("INFO %0t link %0d: alignment marker among the blocks sent late, case spoiled", $time, port);
            end
        end
    endtask

    task lose_block(input integer block_lane, input [1:0] header, input [63:0] payload);
        reg     is_status;
        reg     is_start;
        reg     is_term;
        integer padding;
        begin
            is_status = is_control(header, payload, 8'h1E);
            is_start = is_control(header, payload, 8'h78);
            is_term = header == 2'b10 && payload[7:0] == 8'h87;
            if (!aligned) begin
                if (lose_state != LOSE_IDLE)
                    report("alignment lost while frames were held back");
                lose_state = LOSE_IDLE;
                lose_status_up = 1'b0;
                lose_track = 1'b0;
                follow_keep = 1'b0;
                follow_track = 1'b0;
            end
            lose_watch(header, payload);

            case (lose_state)
                LOSE_IDLE: begin
                    if (is_start && aligned && lose_status_up && lose_req != lose_done) begin
                        lose_wr = 0;
                        lose_rd = 0;
                        lose_frame = 1;
                        lose_data = 0;
                        lose_marker = 1'b0;
                        lose_keep = 1'b0;
                        lose_rows = 0;
                        lose_spoiled = 1'b0;
                        follow_rows = 0;
                        follow_keep = 1'b0;
                        follow_index = 0;
                        open_rows = 0;
                        open_half = 1'b0;
                        if (lose_frames < (lose_open ? 2 : 3))
                            report("too few marker frames to lose");
                        if (lose_open) begin
                            if (block_lane % 2 == 1)
                                lose_push(lose_previous_header, lose_previous_payload);
                            lose_push(header, payload);
                            lose_keep = 1'b1;
                            lose_kept_term = 1'b0;
                            lose_pairs = 0;
                        end
                        splice_send(header, payload, 2'b10, lose_status);
                        lose_state = LOSE_HOLD;
                    end else if (is_status) begin
                        lose_status = payload;
                        lose_status_up = payload[9:8] == 2'd2;
                    end
                end

                // every block replaced; the kept frame in whole pairs
                LOSE_HOLD: begin
                    splice_send(header, payload, 2'b10, lose_status);
                    if (lose_open && lose_keep && header == 2'b01) begin
                        if (open_half && open_rows < 16) begin
                            if (payload[63])
                                report("the frame kept open carries an end marker");
                            open_keys[open_rows] = {payload[55:0], open_low};
                            open_rows = open_rows + 1;
                        end
                        open_low = payload;
                        open_half = !open_half;
                    end
                    if (is_start) begin
                        if (lose_frame <= lose_frames && !(lose_open && lose_frame == 1) && (lose_data != 2 || !lose_marker))
                            report($sformatf("frame %0d of those held back is not a lone end marker", lose_frame));
                        lose_frame = lose_frame + 1;
                        lose_data = 0;
                        lose_marker = 1'b0;
                    end else if (header == 2'b01) begin
                        lose_data = lose_data + 1;
                        lose_marker = payload[63];
                    end
                    if (is_start && lose_open && lose_frame == lose_frames + 1) begin
                        lose_start_index = lose_wr;
                        lose_push(header, payload);
                    end else if (is_start && ((lose_frame == 2 && !lose_open) || lose_frame == lose_frames + 1)) begin
                        if (block_lane % 2 == 1)
                            lose_push(lose_previous_header, lose_previous_payload);
                        if (lose_frame == 2)
                            lose_pairs = 0;
                        lose_start_index = lose_wr;
                        lose_push(header, payload);
                    end else if (lose_open && lose_keep && is_term) begin
                        lose_keep = 1'b0;
                    end else if (lose_keep || (follow_keep && !follow_term)) begin
                        lose_push(header, payload);
                        if (follow_keep && is_term)
                            follow_term = 1'b1;
                    end else if (follow_keep && is_status) begin
                        follow_status = payload;
                        follow_status_seen = 1'b1;
                    end else if (follow_keep && !is_start) begin
                        report("block other than a status block between the resynchronising frame and the next");
                    end
                    if (is_start && lose_frame == 2 && !lose_open) begin
                        lose_keep = 1'b1;
                        lose_kept_term = 1'b0;
                    end else if (lose_keep && is_term) begin
                        lose_kept_term = 1'b1;
                    end
                    if (lose_keep && block_lane % 2 == 1) begin
                        lose_pairs = lose_pairs + 1;
                        if (lose_kept_term)
                            lose_keep = 1'b0;
                    end
                    if (is_start && lose_frame == lose_frames + 1) begin
                        lose_track = 1'b1;
                        lose_half = 1'b0;
                        lose_first_lane = lose_pairs % 2 == 1 ? 0 : 2;
                        lose_drop_from = lose_start_index;
                        if (lose_follow) begin
                            follow_keep = 1'b1;
                            follow_term = 1'b0;
                            follow_status_seen = 1'b0;
                        end else begin
                            lose_state = LOSE_WAIT;
                        end
                    end

                    // Queue index i goes out on lane (lose_first_lane + i) % 4
                    if (is_start && lose_frame == lose_frames + 2) begin
                        follow_padding = ((lose_first_lane + lose_start_index) / 4 + 2) * 4 + follow_lane - (lose_first_lane + lose_wr);
                        if (!follow_status_seen || follow_padding < 0)
                            report($sformatf("the resynchronising frame of %0d blocks cannot be followed two stripes later",
                                             lose_wr - lose_start_index));
                        for (padding = 0; padding < follow_padding; padding = padding + 1)
                            lose_push(2'b10, follow_status);
                        follow_index = lose_wr;
                        lose_push(header, payload);
                        follow_keep = 1'b0;
                        follow_track = 1'b1;
                        follow_half = 1'b0;
                        lose_drop_from = follow_index;
                        lose_state = LOSE_WAIT;
                    end
                end

                // copies until the lane at which the kept pairs begin
                LOSE_WAIT: begin
                    lose_push(header, payload);
                    if (block_lane == lose_first_lane) begin
                        splice_send(header, payload, lose_header[lose_rd % LOSE_DEPTH], lose_payload[lose_rd % LOSE_DEPTH]);
                        lose_rd = lose_rd + 1;
                        lose_done = lose_done + 1;
                        lose_state = LOSE_DRAIN;
                    end else begin
                        splice_send(header, payload, 2'b10, lose_status);
                    end
                end

                // late blocks out, one status block dropped where two meet
                LOSE_DRAIN: begin
                    lose_push(header, payload);
                    if (lose_rd > lose_drop_from && lose_wr - lose_rd >= 2
                        && is_control(lose_header[lose_rd % LOSE_DEPTH], lose_payload[lose_rd % LOSE_DEPTH], 8'h1E)
                        && is_control(lose_header[(lose_rd + 1) % LOSE_DEPTH], lose_payload[(lose_rd + 1) % LOSE_DEPTH], 8'h1E))
                        lose_rd = lose_rd + 1;
                    splice_send(header, payload, lose_header[lose_rd % LOSE_DEPTH], lose_payload[lose_rd % LOSE_DEPTH]);
                    lose_rd = lose_rd + 1;
                    if (lose_rd == lose_wr)
                        lose_state = LOSE_IDLE;
                end

                default: lose_state = LOSE_IDLE;
            endcase
            lose_previous_header = header;
            lose_previous_payload = payload;
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames packed back to back
    // ------------------------------------------------------------------------
    // While pack_on is high this peer takes the link's rows out of the
    // design's own frames and sends them again as frames of pack_rows rows
    // (1 to 16) straight after the terminate block of the frame before, which
    // a peer may do (section 5.4). A frame may start in any lane. A run of
    // status blocks goes out after 16 frames or 240 blocks. Every fourth run
    // moves the next start block to lane 0 or 2 and the next one back to
    // lane 1 or 3, each by one or three blocks in turn, and the other runs
    // are two blocks. Three quarters of the frames thus start in lane 1 or 3,
    // which a decoder that pairs lanes 0 and 1 must take apart from the
    // terminate block before. When too few rows wait, status blocks go out
    // until six frames' worth have gathered, so that the frames of 16 rows
    // also go back to back, or until no row has come for 64 blocks. The
    // second limit is needed because the design's credit can be less than
    // six frames of 16 rows while its receive buffer is full. An end marker
    // always ends its frame.
    //
    // The rows wait in a queue, which the link's credit bounds. Status blocks
    // wait in it too, so a limit reaches the design no earlier than the rows
    // sent before it. Each status block that goes out is the newest one taken
    // from the queue, with seq and ends set for the next row, since a copy of
    // an older one would have its sequence number behind. Packing starts at a
    // status block that says up. A status block of the design that says
    // otherwise, or carries another epoch, ends it and is reported, and the
    // rows still queued are lost. It then starts again in the next session.
    //
    // The bench cannot see the decoder's steps, so it follows them here by
    // the rule of section 5.5 to count where each start block falls. A step
    // is taken to begin in lane 0 or 2 when packing starts, and the first
    // terminate block that a start block follows settles the phase.
    localparam PACK_DEPTH  = 1024;
    localparam PACK_BLOCKS = 240;
    localparam PACK_FRAMES = 16;
    localparam PACK_GATHER = 6;
    localparam PACK_QUIET  = 64;

    localparam PACK_DATA   = 0;
    localparam PACK_START  = 1;
    localparam PACK_TERM   = 2;
    localparam PACK_STATUS = 3;

    reg         pack_on;
    integer     pack_rows;
    reg         pack_active;
    reg         pack_item_status [0:PACK_DEPTH-1];
    reg [127:0] pack_item [0:PACK_DEPTH-1];
    reg [15:0]  pack_item_seq [0:PACK_DEPTH-1];
    reg [5:0]   pack_item_ends [0:PACK_DEPTH-1];
    integer     pack_wr;
    integer     pack_rd;
    integer     pack_queued;
    integer     pack_quiet;
    integer     pack_marks;
    integer     pack_lane;
    reg [3:0]   pack_epoch;

    // blocks taken from the design
    reg         pack_in_frame;
    reg         pack_in_half;
    reg [63:0]  pack_in_low;
    reg [15:0]  pack_in_seq;
    reg [5:0]   pack_in_ends;

    // blocks sent
    reg [63:0]  pack_status;
    reg [15:0]  pack_seq;
    reg [5:0]   pack_ends;
    reg [1:0]   pack_header [0:34];
    reg [63:0]  pack_payload [0:34];
    integer     pack_index;
    integer     pack_length;
    integer     pack_since_status;
    integer     pack_frames_since_status;
    reg         pack_waiting;
    integer     pack_run_left;
    integer     pack_run_length;
    integer     pack_runs;
    integer     pack_odd_runs;
    reg         pack_after_term;

    // decoder steps
    integer     pack_kind;
    reg         pack_step_open;

    // counts for the test
    integer     pack_frames [1:16];
    integer     pack_joined [1:16];
    real        pack_first_ns [1:16];
    real        pack_last_ns [1:16];
    integer     pack_run_sizes [1:4];
    integer     pack_start_first;
    integer     pack_start_second;
    integer     pack_status_sent;
    integer     pack_rows_sent;
    integer     pack_ends_sent;
    integer     pack_stops;
    integer     pack_count;

    initial begin
        pack_on = 1'b0;
        pack_rows = 1;
        pack_active = 1'b0;
        pack_wr = 0;
        pack_rd = 0;
        pack_queued = 0;
        pack_marks = 0;
        pack_lane = 3;
        pack_runs = 0;
        pack_odd_runs = 0;
        for (pack_count = 1; pack_count <= 16; pack_count = pack_count + 1) begin
            pack_frames[pack_count] = 0;
            pack_joined[pack_count] = 0;
            pack_first_ns[pack_count] = 0.0;
            pack_last_ns[pack_count] = 0.0;
        end
        for (pack_count = 1; pack_count <= 4; pack_count = pack_count + 1)
            pack_run_sizes[pack_count] = 0;
        pack_start_first = 0;
        pack_start_second = 0;
        pack_status_sent = 0;
        pack_rows_sent = 0;
        pack_ends_sent = 0;
        pack_stops = 0;
    end

    task pack_push(input is_status, input [127:0] item, input [15:0] seq, input [5:0] ends);
        begin
            if (pack_wr - pack_rd >= PACK_DEPTH)
                report("queue of packed rows overflows");
            pack_item_status[pack_wr % PACK_DEPTH] = is_status;
            pack_item[pack_wr % PACK_DEPTH] = item;
            pack_item_seq[pack_wr % PACK_DEPTH] = seq;
            pack_item_ends[pack_wr % PACK_DEPTH] = ends;
            pack_wr = pack_wr + 1;
            if (!is_status)
                pack_queued = pack_queued + 1;
            if (!is_status)
                pack_quiet = 0;
            if (!is_status && item[127])
                pack_marks = pack_marks + 1;
        end
    endtask

    // rows of the design's frames into the queue; a status block replaces
    // one that no row follows yet
    task pack_take(input [1:0] header, input [63:0] payload);
        begin
            if (is_control(header, payload, 8'h78)) begin
                pack_in_frame = 1'b1;
                pack_in_half = 1'b0;
                pack_in_seq = payload[47:32];
                pack_in_ends = payload[15:10];
            end else if (header == 2'b01 && pack_in_frame) begin
                if (pack_in_half) begin
                    pack_push(1'b0, {payload, pack_in_low}, pack_in_seq, pack_in_ends);
                    pack_in_seq = pack_in_seq + 16'd1;
                end
                pack_in_low = payload;
                pack_in_half = !pack_in_half;
            end else if (header == 2'b10 && payload[7:0] == 8'h87) begin
                pack_in_frame = 1'b0;
            end else if (is_control(header, payload, 8'h1E)) begin
                if (pack_wr != pack_rd && pack_item_status[(pack_wr - 1) % PACK_DEPTH])
                    pack_wr = pack_wr - 1;
                pack_push(1'b1, {64'd0, payload}, payload[47:32], payload[15:10]);
            end
        end
    endtask

    // status blocks at the head of the queue become the newest one
    task pack_head;
        begin
            while (pack_wr != pack_rd && pack_item_status[pack_rd % PACK_DEPTH]) begin
                pack_status = pack_item[pack_rd % PACK_DEPTH][63:0];
                if (pack_status[47:32] != pack_seq || pack_status[15:10] != pack_ends)
                    report($sformatf("queued status block with seq %0d and ends %0d where %0d and %0d were due",
                                     pack_status[47:32], pack_status[15:10], pack_seq, pack_ends));
                pack_rd = pack_rd + 1;
            end
        end
    endtask

    function [63:0] pack_status_now(input integer unused);
        reg [63:0] status;
        begin
            status = pack_status;
            status[47:32] = pack_seq;
            status[15:10] = pack_ends;
            status[63:56] = crc8(status[55:0]);
            pack_status_now = status;
        end
    endfunction

    // one block out, and the decoder step that it falls in
    task pack_send(input [1:0] header, input [63:0] payload, input [1:0] out_header, input [63:0] out_payload);
        integer kind;
        reg     apart;
        begin
            if (out_header == 2'b01)
                kind = PACK_DATA;
            else if (out_payload[7:0] == 8'h78)
                kind = PACK_START;
            else if (out_payload[7:0] == 8'h87)
                kind = PACK_TERM;
            else
                kind = PACK_STATUS;
            apart = (pack_kind == PACK_DATA && (kind == PACK_START || kind == PACK_STATUS))
                    || (pack_kind == PACK_START && kind == PACK_STATUS)
                    || (pack_kind == PACK_TERM && kind == PACK_START);
            if (kind == PACK_START && pack_step_open && !apart)
                pack_start_second = pack_start_second + 1;
            else if (kind == PACK_START)
                pack_start_first = pack_start_first + 1;
            pack_step_open = !pack_step_open || apart;
            pack_kind = kind;
            splice_send(header, payload, out_header, out_payload);
        end
    endtask

    // the next frame, from its start block to its terminate block
    task pack_frame;
        reg [127:0] row;
        reg [63:0]  start;
        reg [31:0]  crc;
        integer     count;
        begin
            start = 64'd0;
            start[7:0] = 8'h78;
            start[15:10] = pack_ends;
            start[47:32] = pack_seq;
            start[51:48] = pack_epoch;
            start[63:56] = crc8(start[55:0]);
            pack_header[0] = 2'b10;
            pack_payload[0] = start;
            crc = 32'hFFFFFFFF;
            count = 0;
            row = 128'd0;
            while (count < pack_rows && !row[127] && pack_queued != 0) begin
                pack_head();
                row = pack_item[pack_rd % PACK_DEPTH];
                if (pack_item_seq[pack_rd % PACK_DEPTH] != pack_seq || pack_item_ends[pack_rd % PACK_DEPTH] != pack_ends)
                    report($sformatf("queued row with seq %0d and ends %0d where %0d and %0d were due",
                                     pack_item_seq[pack_rd % PACK_DEPTH], pack_item_ends[pack_rd % PACK_DEPTH], pack_seq, pack_ends));
                pack_rd = pack_rd + 1;
                pack_queued = pack_queued - 1;
                pack_header[1 + 2 * count] = 2'b01;
                pack_payload[1 + 2 * count] = row[63:0];
                pack_header[2 + 2 * count] = 2'b01;
                pack_payload[2 + 2 * count] = row[127:64];
                crc = crc32_step(crc32_step(crc, row[63:0]), row[127:64]);
                pack_seq = pack_seq + 16'd1;
                if (row[127]) begin
                    pack_ends = pack_ends + 6'd1;
                    pack_ends_sent = pack_ends_sent + 1;
                    pack_marks = pack_marks - 1;
                end
                count = count + 1;
            end
            pack_header[1 + 2 * count] = 2'b10;
            pack_payload[1 + 2 * count] = {crc, 19'd0, count[4:0], 8'h87};
            pack_length = 2 + 2 * count;
            pack_index = 0;
            pack_rows_sent = pack_rows_sent + count;

            // full frames of the stretch
            if (count == pack_rows) begin
                if (pack_frames[count] == 0)
                    pack_first_ns[count] = $realtime;
                pack_last_ns[count] = $realtime;
                pack_frames[count] = pack_frames[count] + 1;
                if (pack_after_term)
                    pack_joined[count] = pack_joined[count] + 1;
            end
            if (pack_run_length > 4)
                pack_run_length = 4;
            if (pack_run_length != 0)
                pack_run_sizes[pack_run_length] = pack_run_sizes[pack_run_length] + 1;
            pack_run_length = 0;
        end
    endtask

    task pack_block(input integer block_lane, input [1:0] header, input [63:0] payload);
        reg is_status;
        reg ready;
        begin
            is_status = is_control(header, payload, 8'h1E);
            if (pack_active && (!aligned || (is_status && (payload[9:8] != 2'd2 || payload[51:48] != pack_epoch)))) begin
                report($sformatf("packed frames stopped by a status block that says state %0d, epoch %0d after %0d (%0d rows queued)",
                                 payload[9:8], payload[51:48], pack_epoch, pack_queued));
                pack_active = 1'b0;
                pack_stops = pack_stops + 1;
            end

            if (!pack_active) begin
                // from a status block that says up, which goes out unchanged
                if (pack_on && aligned && is_status && payload[9:8] == 2'd2) begin
                    pack_active = 1'b1;
                    pack_wr = 0;
                    pack_rd = 0;
                    pack_queued = 0;
                    pack_quiet = 0;
                    pack_marks = 0;
                    pack_epoch = payload[51:48];
                    pack_status = payload;
                    pack_seq = payload[47:32];
                    pack_ends = payload[15:10];
                    pack_in_frame = 1'b0;
                    pack_index = -1;
                    pack_since_status = 0;
                    pack_frames_since_status = 0;
                    pack_waiting = 1'b0;
                    pack_run_left = 0;
                    pack_run_length = 0;
                    pack_after_term = 1'b0;
                    pack_lane = block_lane;
                    pack_kind = PACK_STATUS;
                    pack_step_open = block_lane % 2 == 0;
                end
            end else if (!pack_on && pack_queued == 0 && pack_index < 0 && is_status) begin
                // drained: this status block goes out unchanged
                if (payload[47:32] != pack_seq || payload[15:10] != pack_ends)
                    report($sformatf("status block with seq %0d and ends %0d after packed frames that end at %0d and %0d",
                                     payload[47:32], payload[15:10], pack_seq, pack_ends));
                pack_active = 1'b0;
            end else begin
                if (block_lane != (pack_lane + 1) % 4)
                    report("packed blocks out of stripe order");
                pack_lane = block_lane;
                pack_take(header, payload);
                pack_since_status = pack_since_status + 1;
                pack_quiet = pack_quiet + 1;

                if (pack_index < 0) begin
                    pack_head();
                    ready = pack_marks != 0 || pack_queued >= PACK_GATHER * pack_rows
                            || (pack_queued >= pack_rows && (!pack_waiting || pack_quiet >= PACK_QUIET));
                    if (pack_run_left == 0 && (pack_since_status >= PACK_BLOCKS || pack_frames_since_status >= PACK_FRAMES)) begin
                        pack_run_left = 2;
                        if ((block_lane + (pack_runs % 4 == 0 ? 0 : 1)) % 2 == 1) begin
                            pack_run_left = pack_odd_runs % 2 == 0 ? 1 : 3;
                            pack_odd_runs = pack_odd_runs + 1;
                        end
                        pack_runs = pack_runs + 1;
                    end
                    if (pack_run_left == 0 && ready) begin
                        pack_frame();
                        pack_frames_since_status = pack_frames_since_status + 1;
                        pack_waiting = 1'b0;
                    end else begin
                        pack_send(header, payload, 2'b10, pack_status_now(0));
                        pack_status_sent = pack_status_sent + 1;
                        pack_since_status = 0;
                        pack_frames_since_status = 0;
                        pack_after_term = 1'b0;
                        pack_run_length = pack_run_length + 1;
                        if (pack_run_left != 0)
                            pack_run_left = pack_run_left - 1;
                        else
                            pack_waiting = 1'b1;
                    end
                end
                if (pack_index >= 0) begin
                    pack_send(header, payload, pack_header[pack_index], pack_payload[pack_index]);
                    pack_index = pack_index + 1;
                    if (pack_index == pack_length) begin
                        pack_index = -1;
                        pack_after_term = 1'b1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame parser, one block at a time in stripe order
    // ------------------------------------------------------------------------
    task parse_block(input integer block_lane, input integer slot);
        reg [63:0] payload;
        reg [1:0]  header;
        reg [7:0]  block_type;
        integer    i;
        begin
            payload = queue_payload[block_lane][slot];
            header = queue_header[block_lane][slot];
            block_type = payload[7:0];
            if (header == 2'b10 && block_type == 8'h1E) begin
                if (crc8(payload[55:0]) != payload[63:56])
                    report("status block check byte");
                else begin
                    check_status(payload);
                    freeze_status(payload);
                end
                if (payload[9:8] != 2'd2 && payload[47:16] != 32'd0)
                    report($sformatf("status block not up with nonzero limit or seq (payload %h)", payload));
                // the epoch counts the sender's restarts (section 5.6)
                if (last_epoch[4] && last_epoch[3:0] != payload[51:48])
                    restarts = restarts + 1;
                last_epoch = {1'b1, payload[51:48]};
                if (relocking && clean_ps != 64'd0 && state_ps == 64'd0 && payload[9:8] != 2'd0)
                    state_ps = now_ps(0);
                if (flip_status_req != flip_status_done && !queue_moved[block_lane][slot])
                    if (flip_payload(block_lane, slot, 20))
                        flip_status_done = flip_status_done + 1;
                parse_sync = 1'b1;
            end else if (header == 2'b10 && block_type == 8'h78) begin
                if (crc8(payload[55:0]) != payload[63:56])
                    report("start block check byte");
                if (payload[55:52] != 4'd0 || payload[31:16] != 16'd0 || payload[9:8] != 2'd0)
                    report($sformatf("start block with nonzero reserved bits (payload %h)", payload));
                parse_sync = 1'b1;
                in_frame = 1'b1;
                frame_open = 1'b1;
                frame_rows = 0;
                frame_half = 1'b0;
                frame_crc = 32'hFFFFFFFF;
                frame_seq = payload[47:32];
                frame_stale = queue_stale[block_lane][slot];
            end else if (header == 2'b10 && block_type == 8'h87) begin
                if (!(freeze_req != freeze_done && in_frame && !frame_half && frame_seq + frame_rows[15:0] == credit_limit))
                    freeze_armed = 1'b0;
                if (in_frame) begin
                    if (frame_half || payload[12:8] != frame_rows[4:0] || frame_rows == 0)
                        report("terminate row count");
                    else if (payload[63:32] != frame_crc)
                        report("terminate CRC-32");
                    else if (flip_term_req != flip_term_done && frame_row[frame_rows - 1][127] &&
                             !queue_moved[block_lane][slot] && flip_payload(block_lane, slot, 40)) begin
                        // CRC-32 broken in a frame that ends with a marker
                        flip_term_done = flip_term_done + 1;
                    end else if (freeze_req != freeze_done && !frame_row[frame_rows - 1][127]
                                 && frame_seq + frame_rows[15:0] == credit_limit && !queue_moved[block_lane][slot]) begin
                        if ((queue_wr[block_lane] - 1) % 16 != slot)
                            report("terminate block to break is not the newest of its lane");
                        forge_block(block_lane, 64'd1 << 40, queue_word[block_lane][slot], queue_bit[block_lane][slot]);
                        freeze_done = freeze_done + 1;
                        freeze_armed = 1'b0;
                        freeze_watch = 1'b1;
                        freeze_limit = credit_limit;
                        freeze_checked = 0;
                    end else if (forge_term_req != forge_term_done && frame_row[frame_rows - 1][127]
                                 && !queue_moved[block_lane][slot]) begin
                        // the same with one bit of the descrambled CRC-32, so
                        // that no later block of the lane is hit
                        if ((queue_wr[block_lane] - 1) % 16 != slot)
                            report("terminate block to break is not the newest of its lane");
                        forge_block(block_lane, 64'd1 << 40, queue_word[block_lane][slot], queue_bit[block_lane][slot]);
                        forge_term_done = forge_term_done + 1;
                    end else begin
                        frames = frames + 1;
                        for (i = 0; i < frame_rows; i = i + 1) begin
                            if (frame_row[i][127]) begin
                                end_markers = end_markers + 1;
                                if (i != frame_rows - 1)
                                    report("end marker not last in its frame");
                            end else begin
                                key_rows = key_rows + 1;
                                if (frame_stale)
                                    stale_key_rows = stale_key_rows + 1;
                                if (destination(frame_row[i][119:0]) != port)
                                    report("row sent on a link that its route does not select");
                            end
                        end
                    end
                end else if (parse_sync) begin
                    report("terminate outside a frame");
                end
                in_frame = 1'b0;
                frame_open = 1'b0;
                parse_sync = 1'b1;
            end else if (header == 2'b01) begin
                if (in_frame) begin
                    frame_crc = crc32_step(frame_crc, payload);
                    if (frame_rows >= 16) begin
                        report("frame longer than 16 rows");
                        in_frame = 1'b0;
                    end else if (!frame_half) begin
                        row_low = payload;
                        frame_half = 1'b1;
                        if (flip_data_req != flip_data_done && frame_rows == 0 && !queue_moved[block_lane][slot])
                            if (flip_payload(block_lane, slot, 10))
                                flip_data_done = flip_data_done + 1;
                    end else begin
                        frame_row[frame_rows] = {payload, row_low};
                        frame_rows = frame_rows + 1;
                        frame_half = 1'b0;
                        if (payload[63] && flip_marker_req != flip_marker_done && !queue_moved[block_lane][slot])
                            if (flip_payload(block_lane, slot, 63))
                                flip_marker_done = flip_marker_done + 1;
                    end
                end else if (parse_sync) begin
                    report("data block outside a frame");
                end
            end else if (header == 2'b10) begin
                if (parse_sync)
                    report("control block of unknown type");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Status blocks against their epoch
    // ------------------------------------------------------------------------
    reg         epoch_known;
    reg [3:0]   epoch_now;
    reg [1:0]   epoch_state;
    reg [15:0]  epoch_limit;
    reg [15:0]  epoch_seq;
    reg         room_tracking;
    reg [3:0]   room_epoch;
    reg         room_session;
    reg         room_aligned;
    reg         quick_hunt [0:3];
    reg         quick_stripe;
    integer     first_set;

    initial begin
        forge_down_done = 8'd0;
        status_last = 64'd0;
        status_blocks = 32'd0;
        room_blocks = 32'd0;
        quick_locks = 32'd0;
        epoch_known = 1'b0;
        epoch_now = 4'd0;
        epoch_state = 2'd0;
        epoch_limit = 16'd0;
        epoch_seq = 16'd0;
        room_tracking = 1'b0;
        room_epoch = 4'd0;
        room_session = 1'b0;
        room_aligned = 1'b0;
        for (init_index = 0; init_index < 4; init_index = init_index + 1)
            quick_hunt[init_index] = 1'b0;
        quick_stripe = 1'b0;
    end

    // A status block that says up becomes one that says down, with the
    // limit and sequence number that such a block carries (0)
    function [63:0] down_payload(input [63:0] payload);
        reg [63:0] forged;
        begin
            forged = payload;
            forged[9:8] = 2'd0;
            forged[47:16] = 32'd0;
            forged[63:56] = crc8(forged[55:0]);
            down_payload = forged;
        end
    endfunction

    // The lanes carry zeros during a transmit reset and its first stripe is
    // a marker, so the first set bit of a lane is bit 1 of the marker's
    // header. Locking there lets the blocks right after the reset be
    // checked, which a hunt would miss until the next marker.
    task quick_start(input integer start_lane);
        reg [31:0] word;
        begin
            word = tx_data[32*start_lane +: 32];
            if (tx_rst_n && word != 32'd0) begin
                first_set = 0;
                while (!word[first_set])
                    first_set = first_set + 1;
                bit_buffer[start_lane] = {95'd0, word, 1'b0} >> first_set;
                bit_count[start_lane] = 33 - first_set;
                locked[start_lane] = 1'b1;
                good_run[start_lane] = 64;
                window_count[start_lane] = 0;
                window_bad[start_lane] = 0;
                history[start_lane] = 58'd0;
                quick_hunt[start_lane] = 1'b0;
                quick_stripe = 1'b1;
            end
        end
    endtask

    // An end steps its epoch each time it goes down from aligned or up
    // (section 5.6), so within one epoch its blocks say down, aligned and up
    // in that order, the first block of the next epoch says down, and limit
    // and seq do not fall while it is up (section 5.7). With the outputs
    // held no row leaves the receive buffer, so a session that comes up
    // while room_check is on may advertise no more than room.
    task check_status(input [63:0] payload);
        reg [1:0]  state;
        reg [15:0] limit;
        reg [15:0] seq;
        reg [3:0]  epoch;
        reg [3:0]  echo;
        begin
            state = payload[9:8];
            limit = payload[31:16];
            seq = payload[47:32];
            epoch = payload[51:48];
            echo = payload[55:52];
            if (room_check && !room_tracking) begin
                room_tracking = 1'b1;
                room_epoch = status_last[51:48];
                room_session = 1'b0;
                room_aligned = 1'b0;
            end
            status_last = payload;
            status_blocks = status_blocks + 1;

            // State, limit and seq against the epoch. A block of a wrong
            // epoch is not taken as the current one, and a new epoch starts
            // from down, so that each fault is reported once.
            if (epoch_check) begin
                if (!epoch_known || epoch == epoch_now) begin
                    if (epoch_known && state < epoch_state)
                        report($sformatf("status block state falls from %0d to %0d within epoch %0d (payload %h)",
                                         epoch_state, state, epoch, payload));
                    else if (epoch_known && state == 2'd2 && epoch_state == 2'd2 && limit - epoch_limit >= 16'h8000)
                        report($sformatf("status block limit falls from %0d to %0d within epoch %0d (payload %h)",
                                         epoch_limit, limit, epoch, payload));
                    else if (epoch_known && state == 2'd2 && epoch_state == 2'd2 && seq - epoch_seq >= 16'h8000)
                        report($sformatf("status block seq falls from %0d to %0d within epoch %0d (payload %h)",
                                         epoch_seq, seq, epoch, payload));
                    epoch_known = 1'b1;
                    epoch_now = epoch;
                    epoch_state = state;
                    epoch_limit = limit;
                    epoch_seq = seq;
                end else if (epoch != epoch_now + 4'd1) begin
                    report($sformatf("status block with epoch %0d and echo %0d after epoch %0d (payload %h)",
                                     epoch, echo, epoch_now, payload));
                end else begin
                    if (state != 2'd0)
                        report($sformatf("first status block of epoch %0d says state %0d, limit %0d, seq %0d (payload %h)",
                                         epoch, state, limit, seq, payload));
                    epoch_now = epoch;
                    epoch_state = 2'd0;
                    epoch_limit = 16'd0;
                    epoch_seq = 16'd0;
                end
            end

            // limit of a new session against the room it began with
            if (room_check) begin
                if (epoch != room_epoch) begin
                    room_epoch = epoch;
                    room_session = 1'b1;
                    room_aligned = 1'b0;
                end
                if (room_session && state == 2'd1)
                    room_aligned = 1'b1;
                if (room_aligned && state == 2'd2) begin
                    room_blocks = room_blocks + 1;
                    if (limit > room)
                        report($sformatf("limit %0d in a session that began with room for %0d rows and the outputs held (payload %h)",
                                         limit, room, payload));
                end
            end else begin
                room_tracking = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit side: store each word, then decode it
    // ------------------------------------------------------------------------
    reg [63:0]  payload_raw;
    reg [65:0]  block;
    reg [121:0] scramble_window;
    reg [63:0]  descrambled;
    reg [63:0]  forge_change;
    reg         header_valid;
    reg         all_marker;
    reg         any_marker;
    integer     remaining;
    integer     word_index;
    integer     slot;
    integer     random_lane;

    always @(posedge tx_clk) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            word_index = wr_ptr[lane];
            fifo[lane * DEPTH + word_index % DEPTH] = tx_data[32*lane +: 32];
            wr_ptr[lane] = wr_ptr[lane] + 1;
            if (wr_ptr[lane] - rd_ptr[lane] > DEPTH - 8)
                report("lane FIFO of the loopback model overflows");
        end

        // random bit errors land in the newest word of a random lane
        if (flip_random_req != flip_random_done && $urandom % 64 == 0) begin
            random_lane = $urandom % 4;
            word_index = wr_ptr[random_lane] - 1;
            fifo[random_lane * DEPTH + word_index % DEPTH] = fifo[random_lane * DEPTH + word_index % DEPTH] ^ (32'd1 << ($urandom % 32));
            flip_random_done = flip_random_done + 1;
        end

        if (!tx_rst_n || !core_rst_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                locked[lane] = 1'b0;
                good_run[lane] = 0;
                forge_history[lane] = 58'd0;
                queue_wr[lane] = 0;
                queue_rd[lane] = 0;
            end
            aligned = 1'b0;
            shift_reset();
            parser_reset();
            // the epoch check runs on across a transmit reset that is
            // followed from its first marker
            if (!core_rst_n || !quick_lock)
                epoch_known = 1'b0;
            if (!tx_rst_n && quick_lock)
                for (lane = 0; lane < 4; lane = lane + 1)
                    quick_hunt[lane] = 1'b1;
        end

        // block lock and descrambling
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (quick_hunt[lane])
                quick_start(lane);
            else begin
                bit_buffer[lane] = bit_buffer[lane] | ({96'd0, tx_data[32*lane +: 32]} << bit_count[lane]);
                bit_count[lane] = bit_count[lane] + 32;
            end
            // a hunting lane slips one bit at a time through every bit it has
            while (bit_count[lane] >= 66) begin
                block = bit_buffer[lane][65:0];
                header_valid = block[1:0] == 2'b01 || block[1:0] == 2'b10;
                if (!locked[lane]) begin
                    if (header_valid) begin
                        good_run[lane] = good_run[lane] + 1;
                        bit_buffer[lane] = bit_buffer[lane] >> 66;
                        bit_count[lane] = bit_count[lane] - 66;
                        if (good_run[lane] >= 64) begin
                            locked[lane] = 1'b1;
                            window_count[lane] = 0;
                            window_bad[lane] = 0;
                        end
                    end else begin
                        good_run[lane] = 0;
                        bit_buffer[lane] = bit_buffer[lane] >> 1;
                        bit_count[lane] = bit_count[lane] - 1;
                    end
                end else begin
                    bit_buffer[lane] = bit_buffer[lane] >> 66;
                    bit_count[lane] = bit_count[lane] - 66;
                    remaining = bit_count[lane];
                    window_count[lane] = window_count[lane] + 1;
                    if (!header_valid)
                        window_bad[lane] = window_bad[lane] + 1;
                    if (window_bad[lane] >= 16) begin
                        epoch_known = 1'b0;
                        locked[lane] = 1'b0;
                        good_run[lane] = 0;
                        forge_history[lane] = 58'd0;
                        aligned = 1'b0;
                        shift_reset();
                        parser_reset();
                    end else if (window_count[lane] >= 64) begin
                        window_count[lane] = 0;
                        window_bad[lane] = 0;
                    end
                    if (locked[lane] && header_valid) begin
                        payload_raw = block[65:2];
                        slot = queue_wr[lane] % 16;
                        queue_header[lane][slot] = block[1:0];
                        queue_word[lane][slot] = word_index;
                        queue_bit[lane][slot] = 31 - remaining;
                        queue_moved[lane][slot] = 1'b0;
                        queue_stale[lane][slot] = 1'b0;
                        if (block[1:0] == 2'b10 && payload_raw == marker_payload(lane)) begin
                            queue_marker[lane][slot] = 1'b1;
                            queue_payload[lane][slot] = payload_raw;
                            relock_marker(lane, word_index);
                            lose_marker_between(lane);
                        end else begin
                            scramble_window = {payload_raw, history[lane]};
                            descrambled = scramble_window[121:58] ^ scramble_window[82:19] ^ scramble_window[63:0];
                            history[lane] = scramble_window[121:64];
                            queue_marker[lane][slot] = 1'b0;
                            queue_payload[lane][slot] = descrambled;
                            forge_change = 64'd0;
                            shift_block(lane, slot, block[1:0], descrambled);
                            if (!moved)
                                splice_block(lane, block[1:0], descrambled);
                            if (!moved)
                                lose_block(lane, block[1:0], descrambled);
                            if (!moved)
                                pack_block(lane, block[1:0], descrambled);
                            if (moved) begin
                                queue_moved[lane][slot] = 1'b1;
                                forge_change = moved_payload ^ descrambled;
                                if (moved_header != block[1:0])
                                    forge_header(lane, moved_header ^ block[1:0], word_index, 31 - remaining);
                            end else if (block[1:0] == 2'b10 && crc8(descrambled[55:0]) == descrambled[63:56]) begin
                                if (forge_status_req != forge_status_done && descrambled[7:0] == 8'h1E
                                    && descrambled[9:8] == 2'd2) begin
                                    forge_change = forged_payload(descrambled) ^ descrambled;
                                    forge_status_done = forge_status_done + 1;
                                end else if (forge_start_req != forge_start_done && descrambled[7:0] == 8'h78) begin
                                    forge_change = forged_payload(descrambled) ^ descrambled;
                                    forge_start_done = forge_start_done + 1;
                                end else if (forge_down_req != forge_down_done && descrambled[7:0] == 8'h1E
                                             && descrambled[9:8] == 2'd2) begin
                                    forge_change = down_payload(descrambled) ^ descrambled;
                                    forge_down_done = forge_down_done + 1;
                                end
                            end
                            hush_block(moved ? moved_header : block[1:0], descrambled, descrambled ^ forge_change);
                            if (!moved && forge_change == 64'd0)
                                behind_block(lane, block[1:0], descrambled);
                            if (forge_change != 64'd0 || forge_history[lane] != 58'd0)
                                forge_block(lane, forge_change, word_index, 31 - remaining);
                        end
                        fault_block(lane, slot, word_index, 31 - remaining);
                        if (queue_wr[lane] - queue_rd[lane] < 16)
                            queue_wr[lane] = queue_wr[lane] + 1;
                    end
                end
            end
        end

        // stripes: four blocks, aligned on markers
        while (queue_wr[0] != queue_rd[0] && queue_wr[1] != queue_rd[1] &&
               queue_wr[2] != queue_rd[2] && queue_wr[3] != queue_rd[3]) begin
            all_marker = 1'b1;
            any_marker = 1'b0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                all_marker = all_marker & queue_marker[lane][queue_rd[lane] % 16];
                any_marker = any_marker | queue_marker[lane][queue_rd[lane] % 16];
            end
            if (quick_stripe) begin
                if (all_marker)
                    quick_locks = quick_locks + 1;
                else
                    epoch_known = 1'b0;
                quick_stripe = 1'b0;
            end
            if (all_marker) begin
                aligned = 1'b1;
                for (lane = 0; lane < 4; lane = lane + 1)
                    queue_rd[lane] = queue_rd[lane] + 1;
            end else if (any_marker) begin
                if (aligned) begin
                    parser_reset();
                    epoch_known = 1'b0;
                end
                aligned = 1'b0;
                for (lane = 0; lane < 4; lane = lane + 1)
                    if (!queue_marker[lane][queue_rd[lane] % 16])
                        queue_rd[lane] = queue_rd[lane] + 1;
            end else begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (aligned)
                        parse_block(lane, queue_rd[lane] % 16);
                    queue_rd[lane] = queue_rd[lane] + 1;
                end
            end
        end
    end

endmodule
