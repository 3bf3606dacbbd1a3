// ----------------------------------------------------------------------------
// shuf_port_rx_decode.v  Frame decoder: blocks to rows, CRC-32, sequence
// ----------------------------------------------------------------------------
module shuf_port_rx_decode (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_up,
    input  wire         link_restart,

    input  wire         stripe_valid,
    input  wire [255:0] stripe_payload,
    input  wire [3:0]   stripe_data,
    input  wire [3:0]   stripe_start,
    input  wire [3:0]   stripe_term,
    input  wire [3:0]   stripe_status,
    input  wire [3:0]   stripe_same_count,
    input  wire [3:0]   stripe_same_state,
    output wire         stripe_take,

    input  wire [3:0]   own_epoch,
    input  wire [3:0]   session_epoch,
    input  wire [5:0]   ends_written,
    input  wire         resync_hold,

    output reg  [15:0]  accounted,
    output wire         row_accept,
    output wire         loss,

    output wire         row_write,
    output wire [127:0] row_data,
    output wire         commit_request,
    output wire         abort_request,
    output wire         drop_request,
    output wire         record_control,
    output wire         check_start,
    output wire         check_up,
    output wire         check_down,
    output wire [5:0]   check_distance,
    output wire         later_rows,
    output wire         later_check,

    output reg          status_valid,
    output reg  [1:0]   status_state,
    output reg  [15:0]  status_limit,
    output reg  [15:0]  status_seq,
    output reg  [5:0]   status_ends,
    output reg  [3:0]   status_epoch,
    output reg  [3:0]   status_echo,

    output reg          frame_ignored,
    output reg          rows_lost,
    output reg          protocol_error
);

    localparam [1:0] CONTROL_NONE  = 2'd0;
    localparam [1:0] CONTROL_TERM  = 2'd1;
    localparam [1:0] CONTROL_ABORT = 2'd2;
    localparam [1:0] CONTROL_DROP  = 2'd3;
    localparam [1:0] STATE_UP      = 2'd2;
    localparam [31:0] POLY         = 32'h04C1_1DB7;

    // ------------------------------------------------------------------------
    // Pair stage: two blocks in each cycle
    // ------------------------------------------------------------------------

    // A step begins at any lane of the stripe (position). A step that is
    // taken apart takes its first block alone, and the next step begins at
    // the block after it, so the decoder falls into the peer's pairs and
    // loses no more than that block's slot. From position 3 the stripe's
    // last block is kept (carry), the stripe is taken, and the step pairs the
    // carried block with lane 0 of the next stripe.

    reg  [1:0]  position;
    reg  [63:0] carry_payload;
    reg  [3:0]  carry_kind;
    reg         reopened;
    reg         open;
    reg         half;
    reg  [4:0]  rows;
    reg  [63:0] low;

    reg  [63:0] block_payload [0:1];
    reg  [1:0]  block_data;
    reg  [1:0]  block_start;
    reg  [1:0]  block_term;
    reg  [1:0]  block_status;
    reg         same_count;
    reg         same_state;
    wire [1:0]  block_use;

    always @(*) begin
        case (position)
            2'd0: begin
                block_payload[0] = stripe_payload[63:0];
                block_payload[1] = stripe_payload[127:64];
                block_data       = stripe_data[1:0];
                block_start      = stripe_start[1:0];
                block_term       = stripe_term[1:0];
                block_status     = stripe_status[1:0];
                same_count       = stripe_same_count[0];
                same_state       = stripe_same_state[0];
            end
            2'd1: begin
                block_payload[0] = stripe_payload[127:64];
                block_payload[1] = stripe_payload[191:128];
                block_data       = stripe_data[2:1];
                block_start      = stripe_start[2:1];
                block_term       = stripe_term[2:1];
                block_status     = stripe_status[2:1];
                same_count       = stripe_same_count[2];
                same_state       = stripe_same_state[2];
            end
            2'd2: begin
                block_payload[0] = stripe_payload[191:128];
                block_payload[1] = stripe_payload[255:192];
                block_data       = stripe_data[3:2];
                block_start      = stripe_start[3:2];
                block_term       = stripe_term[3:2];
                block_status     = stripe_status[3:2];
                same_count       = stripe_same_count[1];
                same_state       = stripe_same_state[1];
            end
            // carried block and lane 0
            default: begin
                block_payload[0] = carry_payload;
                block_payload[1] = stripe_payload[63:0];
                block_data       = {stripe_data[0],   carry_kind[0]};
                block_start      = {stripe_start[0],  carry_kind[1]};
                block_term       = {stripe_term[0],   carry_kind[2]};
                block_status     = {stripe_status[0], carry_kind[3]};
                same_count       = stripe_same_count[3];
                same_state       = stripe_same_state[3];
            end
        endcase
    end

    // A block that carries a sequence number never shares a record with a
    // row, and a start block never shares one with a frame's commit or abort,
    // because its marker check counts the commits ahead of it. The record
    // keeps one sequence number, end count and status, so two such blocks
    // share it only as a status block and a start block with the same
    // sequence number and end count, or as two status blocks that also agree
    // on state and epochs. Other pairs are taken apart, at the cost of one
    // block's slot.
    // While the receive queue replaces several missing end markers
    // (resync_hold), the open frame is dropped and counted as aborted, no
    // block is checked for markers, and the next start block waits until
    // the markers are in. The wait is bounded by the hold debt below, and a
    // start block that goes on before the markers are in is ignored.
    wire open_now   = open && link_up && !resync_hold;
    wire hold_room;
    wire pause      = resync_hold && (block_start[0] || block_start[1]) && hold_room;
    wire active     = stripe_valid && !pause && !reopened;
    wire split      = stripe_valid
                      && ((block_data[0] && (block_start[1] || block_status[1]))
                          || (block_start[0] && block_status[1])
                          || (block_status[0] && block_status[1] && !(same_count && same_state))
                          || (block_start[1] && !(block_status[0] && !open_now && same_count)));

    wire   carry_load  = active && (position == 2'd1 ? !split : position == 2'd2 && split);

    assign block_use   = {active && !split, active};
    assign stripe_take = active && (position == 2'd2 || (position == 2'd1 && !split));

    reg         open_next;
    reg         half_next;
    reg  [4:0]  rows_next;
    reg  [63:0] low_next;
    reg         pair_row;
    reg  [63:0] pair_high;
    reg  [63:0] pair_low;
    reg         pair_first;
    reg  [1:0]  pair_control;
    reg  [31:0] pair_crc;
    reg         pair_count_ok;
    reg         pair_seq_valid;
    reg  [15:0] pair_seq;
    reg         pair_check_start;
    reg         pair_check_up;
    reg         pair_check_down;
    reg  [5:0]  pair_ends;
    reg         pair_status;
    reg  [63:0] pair_status_payload;
    reg         pair_ignored;
    reg  [63:0] payload;
    integer     step;

    always @(*) begin
        open_next           = open_now;
        half_next           = half;
        rows_next           = rows;
        low_next            = low;
        pair_row            = 1'b0;
        pair_high           = block_payload[1];
        pair_low            = low;
        pair_first          = 1'b0;
        pair_control        = (open && link_up && resync_hold) ? CONTROL_DROP : CONTROL_NONE;
        pair_crc            = block_payload[1][63:32];
        pair_count_ok       = 1'b0;
        pair_seq_valid      = 1'b0;
        pair_seq            = block_payload[1][23:8];
        pair_check_start    = 1'b0;
        pair_check_up       = 1'b0;
        pair_check_down     = 1'b0;
        pair_ends           = block_payload[1][15:10];
        pair_status         = 1'b0;
        pair_status_payload = block_payload[1];
        pair_ignored        = 1'b0;
        for (step = 0; step < 2; step = step + 1) begin
            payload = block_payload[step];
            if (block_use[step]) begin
                // Data: low half, then high half completes a row
                if (block_data[step]) begin
                    if (!open_next) begin
                        pair_ignored = 1'b1;
                    end else if (!half_next) begin
                        low_next  = payload;
                        half_next = 1'b1;
                    end else if (rows_next == 5'd16) begin
                        pair_control = CONTROL_ABORT;
                        open_next    = 1'b0;
                    end else begin
                        pair_row   = 1'b1;
                        pair_high  = payload;
                        pair_low   = low_next;
                        pair_first = rows_next == 5'd0;
                        half_next  = 1'b0;
                        rows_next  = rows_next + 5'd1;
                    end

                // Terminate: row count now, CRC at the end of the pipeline
                end else if (block_term[step]) begin
                    if (open_next) begin
                        pair_control  = (pair_control == CONTROL_NONE) ? CONTROL_TERM : CONTROL_ABORT;
                        pair_crc      = payload[63:32];
                        pair_count_ok = !half_next && rows_next != 5'd0 && rows_next == payload[12:8];
                        open_next     = 1'b0;
                    end

                // Start: sequence and marker check, then the frame opens;
                // one of another session, while down, or one that goes on
                // during a resynchronisation is dropped
                end else if (block_start[step]) begin
                    if (open_next)
                        pair_control = CONTROL_ABORT;
                    if (link_up && payload[51:48] == session_epoch && !resync_hold) begin
                        open_next        = 1'b1;
                        half_next        = 1'b0;
                        rows_next        = 5'd0;
                        pair_seq_valid   = 1'b1;
                        pair_seq         = payload[47:32];
                        pair_check_start = 1'b1;
                        pair_check_up    = 1'b0;
                        pair_check_down  = 1'b0;
                        pair_ends        = payload[15:10];
                    end else begin
                        open_next    = 1'b0;
                        pair_ignored = 1'b1;
                    end

                // Status, which never belongs inside a frame
                // While up, only status blocks of the session count
                end else if (block_status[step]) begin
                    pair_status         = 1'b1;
                    pair_status_payload = payload;
                    pair_ends           = payload[15:10];
                    pair_check_start    = 1'b0;
                    pair_check_down     = !link_up;
                    pair_check_up       = link_up && payload[9:8] == STATE_UP
                                          && payload[51:48] == session_epoch && payload[55:52] == own_epoch;
                    if (pair_check_up) begin
                        pair_seq_valid = 1'b1;
                        pair_seq       = payload[47:32];
                    end
                    pair_check_up       = pair_check_up && !resync_hold;
                    if (open_next) begin
                        pair_control = CONTROL_ABORT;
                        open_next    = 1'b0;
                    end

                // Any other block closes an open frame
                end else if (open_next) begin
                    pair_control = CONTROL_ABORT;
                    open_next    = 1'b0;
                end
            end
        end
    end

    // A start block that aborts the open frame opens its own, whose first row
    // could follow in the next record. The step after it is left empty,
    // because the receive queue cannot take a row write in the cycle of a
    // commit or abort.
    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 2'd0;
            open     <= 1'b0;
            half     <= 1'b0;
            rows     <= 5'd0;
            reopened <= 1'b0;
        end else begin
            open     <= open_next;
            half     <= half_next;
            rows     <= rows_next;
            reopened <= pair_control != CONTROL_NONE && open_next;
            if (active)
                position <= position + (split ? 2'd1 : 2'd2);
        end
    end

    always @(posedge clk) begin
        low <= low_next;
        if (carry_load) begin
            carry_payload <= stripe_payload[255:192];
            carry_kind    <= {stripe_status[3], stripe_term[3], stripe_start[3], stripe_data[3]};
        end
    end

    // Hold debt. While the decoder holds a stripe the lanes keep writing, 0.81
    // words a core cycle, into their deskew FIFOs, and an early lane at the
    // largest skew has room for only about five words more (interface
    // specification 5.5). A cycle without a full step while a stripe waits
    // (a pause, the gap after a reopened frame, a step taken apart) adds 5
    // to the debt, and every other cycle takes 1 off, which drains no faster
    // than the FIFOs do (0.19 words a cycle). A pause is
    // allowed only while the debt is at most 15, so it lasts at most four
    // cycles from an empty debt, and the debt of all holds together never
    // stands for more than 4 cycles of lane words.
    localparam [4:0] DEBT_STEP  = 5'd5;
    localparam [4:0] DEBT_LIMIT = 5'd15;

    reg  [4:0] debt;
    wire       held_cycle = stripe_valid && !(active && !split);

    assign hold_room = debt <= DEBT_LIMIT;

    always @(posedge clk) begin
        if (!rst_n)
            debt <= 5'd0;
        else if (held_cycle)
            debt <= (debt > 5'd31 - DEBT_STEP) ? 5'd31 : debt + DEBT_STEP;
        else if (debt != 5'd0)
            debt <= debt - 5'd1;
    end

    // ------------------------------------------------------------------------
    // Record stage 1: sequence distance
    // ------------------------------------------------------------------------

    reg         record1_row;
    reg  [63:0] record1_low;
    reg  [63:0] record1_high;
    reg         record1_first;
    reg  [1:0]  record1_control;
    reg  [31:0] record1_crc;
    reg         record1_count_ok;
    reg         record1_seq_valid;
    reg  [15:0] record1_seq;
    reg         record1_check_start;
    reg         record1_check_up;
    reg         record1_check_down;
    reg  [5:0]  record1_ends;
    reg         record1_status;
    reg  [1:0]  record1_state;
    reg  [15:0] record1_limit;
    reg  [7:0]  record1_epochs;

    always @(posedge clk) begin
        if (!rst_n) begin
            record1_row         <= 1'b0;
            record1_control     <= CONTROL_NONE;
            record1_seq_valid   <= 1'b0;
            record1_check_start <= 1'b0;
            record1_check_up    <= 1'b0;
            record1_check_down  <= 1'b0;
            record1_status      <= 1'b0;
            frame_ignored       <= 1'b0;
        end else begin
            record1_row         <= pair_row;
            record1_control     <= pair_control;
            record1_seq_valid   <= pair_seq_valid;
            record1_check_start <= pair_check_start;
            record1_check_up    <= pair_check_up;
            record1_check_down  <= pair_check_down;
            record1_status      <= pair_status;
            frame_ignored       <= pair_ignored;
        end
    end

    always @(posedge clk) begin
        record1_low      <= pair_low;
        record1_high     <= pair_high;
        record1_first    <= pair_first;
        record1_crc      <= pair_crc;
        record1_count_ok <= pair_count_ok;
        record1_seq      <= pair_seq;
        record1_ends     <= pair_ends;
        record1_state    <= pair_status_payload[9:8];
        record1_limit    <= pair_status_payload[31:16];
        record1_epochs   <= pair_status_payload[55:48];
    end

    // The record ahead may move accounted in this same cycle; its own
    // sequence number is then the reference, since no row lies between the two
    wire [31:0] low_term;

    shuf_crc32_d64 u_crc_low (
        .crc_in  (32'd0),
        .data    (record1_low),
        .crc_out (low_term)
    );

    reg  [15:0] record2_seq;
    reg  [15:0] record2_seq_step;
    wire [15:0] distance_accounted = record1_seq - accounted;
    wire [15:0] distance_previous  = record1_seq - record2_seq;

    // ------------------------------------------------------------------------
    // Record stage 2: lost rows, protocol error, CRC of the low half
    // ------------------------------------------------------------------------

    reg         record2_row;
    reg  [63:0] record2_low;
    reg  [63:0] record2_high;
    reg         record2_first;
    reg  [31:0] record2_term;
    reg  [1:0]  record2_control;
    reg  [31:0] record2_crc;
    reg         record2_count_ok;
    reg         record2_seq_valid;
    reg  [15:0] record2_distance_accounted;
    reg  [15:0] record2_distance_previous;
    reg         record2_follows_jump;
    reg         record2_check_start;
    reg         record2_check_up;
    reg         record2_check_down;
    reg  [5:0]  record2_ends;
    reg         record2_status;
    reg  [1:0]  record2_state;
    reg  [15:0] record2_limit;
    reg  [7:0]  record2_epochs;

    wire        ahead_accounted = record2_distance_accounted != 16'd0 && !record2_distance_accounted[15];
    wire        ahead_previous  = record2_distance_previous != 16'd0 && !record2_distance_previous[15];
    wire        seq_ahead       = record2_seq_valid && (record2_follows_jump ? ahead_previous : ahead_accounted);
    wire        seq_behind      = record2_seq_valid && (record2_follows_jump ? record2_distance_previous[15]
                                                                             : record2_distance_accounted[15]);
    wire [31:0] row_term_next;

    assign row_accept = record1_row;
    assign loss       = seq_ahead;


    always @(posedge clk) begin
        if (!rst_n) begin
            record2_row          <= 1'b0;
            record2_control      <= CONTROL_NONE;
            record2_seq_valid    <= 1'b0;
            record2_follows_jump <= 1'b0;
            record2_check_start  <= 1'b0;
            record2_check_up     <= 1'b0;
            record2_check_down   <= 1'b0;
            record2_status       <= 1'b0;
        end else begin
            record2_row          <= record1_row;
            record2_control      <= record1_control;
            record2_seq_valid    <= record1_seq_valid;
            record2_follows_jump <= seq_ahead;
            record2_check_start  <= record1_check_start;
            record2_check_up     <= record1_check_up;
            record2_check_down   <= record1_check_down;
            record2_status       <= record1_status;
        end
    end

    always @(posedge clk) begin
        record2_low                <= record1_low;
        record2_high               <= record1_high;
        record2_first              <= record1_first;
        record2_term               <= low_term;
        record2_crc                <= record1_crc;
        record2_count_ok           <= record1_count_ok;
        record2_seq                <= record1_seq;
        record2_seq_step           <= record1_seq + 16'd1;
        record2_distance_accounted <= distance_accounted;
        record2_distance_previous  <= distance_previous;
        record2_ends               <= record1_ends;
        record2_state              <= record1_state;
        record2_limit              <= record1_limit;
        record2_epochs             <= record1_epochs;
    end

    // Rows count when they enter stage 1, lost rows when their sequence
    // number reaches stage 2, which is the earlier of the two in the stream.
    // Both sums are prepared, so the late lost-row decision only selects.
    wire [15:0] accounted_step = accounted + 16'd1;
    wire [15:0] accounted_jump = record1_row ? record2_seq_step : record2_seq;
    wire [15:0] accounted_keep = record1_row ? accounted_step : accounted;

    always @(posedge clk) begin
        if (!rst_n) begin
            accounted      <= 16'd0;
            rows_lost      <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            if (link_restart)
                accounted <= 16'd0;
            else
                accounted <= seq_ahead ? accounted_jump : accounted_keep;
            rows_lost      <= seq_ahead;
            protocol_error <= seq_behind;
        end
    end

    // ------------------------------------------------------------------------
    // Record stage 3: row write, marker check, CRC term of the whole row
    // ------------------------------------------------------------------------

    shuf_crc32_d64 u_crc_row (
        .crc_in  (record2_term),
        .data    (record2_high),
        .crc_out (row_term_next)
    );

    reg         record3_row;
    reg  [63:0] record3_low;
    reg  [63:0] record3_high;
    reg         record3_first;
    reg  [31:0] record3_term;
    reg  [1:0]  record3_control;
    reg  [31:0] record3_crc;
    reg         record3_count_ok;
    reg         record3_check_start;
    reg         record3_check_up;
    reg         record3_check_down;
    reg  [5:0]  record3_distance;
    reg         record3_status;
    reg  [1:0]  record3_state;
    reg  [15:0] record3_limit;
    reg  [15:0] record3_seq;
    reg  [5:0]  record3_ends;
    reg  [7:0]  record3_epochs;

    always @(posedge clk) begin
        if (!rst_n) begin
            record3_row         <= 1'b0;
            record3_control     <= CONTROL_NONE;
            record3_check_start <= 1'b0;
            record3_check_up    <= 1'b0;
            record3_check_down  <= 1'b0;
            record3_status      <= 1'b0;
        end else begin
            record3_row         <= record2_row;
            record3_control     <= record2_control;
            record3_check_start <= record2_check_start && !seq_behind;
            record3_check_up    <= record2_check_up && !seq_behind;
            record3_check_down  <= record2_check_down;
            record3_status      <= record2_status;
        end
    end

    always @(posedge clk) begin
        record3_low      <= record2_low;
        record3_high     <= record2_high;
        record3_first    <= record2_first;
        record3_term  <= row_term_next;
        record3_crc      <= record2_crc;
        record3_count_ok <= record2_count_ok;
        record3_distance <= record2_ends - ends_written;
        record3_state    <= record2_state;
        record3_limit    <= record2_limit;
        record3_seq      <= record2_seq;
        record3_ends     <= record2_ends;
        record3_epochs   <= record2_epochs;
    end

    // ------------------------------------------------------------------------
    // Frame CRC: 128 zero shifts of the register plus the row term
    // ------------------------------------------------------------------------

    function [31:0] shift_mask;
        input [4:0] out_bit;
        integer source;
        integer bit_index;
        reg [31:0] state;
        begin
            shift_mask = 32'd0;
            for (source = 0; source < 32; source = source + 1) begin
                state = 32'd0;
                state[source] = 1'b1;
                for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1)
                    state = {state[30:0], 1'b0} ^ (POLY & {32{state[31]}});
                shift_mask[source] = state[out_bit];
            end
        end
    endfunction

    function [31:0] shifted_constant;
        input [31:0] value;
        integer bit_index;
        reg [31:0] state;
        begin
            state = value;
            for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1)
                state = {state[30:0], 1'b0} ^ (POLY & {32{state[31]}});
            shifted_constant = state;
        end
    endfunction

    localparam [31:0] PRESET = shifted_constant(32'hFFFF_FFFF);

    reg  [31:0] frame_crc;
    wire [31:0] frame_shifted;

    genvar out_index;
    generate
        for (out_index = 0; out_index < 32; out_index = out_index + 1) begin : g_shift
            localparam [31:0] MASK = shift_mask(out_index[4:0]);
            assign frame_shifted[out_index] = ^(frame_crc & MASK);
        end
    endgenerate

    reg  [31:0] frame_crc_next;
    always @(*) begin
        if (record3_row && record3_first)
            frame_crc_next = PRESET ^ record3_term;
        else if (record3_row)
            frame_crc_next = frame_shifted ^ record3_term;
        else
            frame_crc_next = frame_crc;
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_crc <= 32'd0;
        else
            frame_crc <= frame_crc_next;
    end

    // ------------------------------------------------------------------------
    // Record stage 4: commit decision
    // ------------------------------------------------------------------------

    reg  [1:0]  record4_control;
    reg         record4_good;

    always @(posedge clk) begin
        if (!rst_n)
            record4_control <= CONTROL_NONE;
        else
            record4_control <= record3_control;
    end

    // The check compares the register, which already holds the row that
    // shares the record with the terminate block
    always @(posedge clk) begin
        record4_good <= record3_count_ok && frame_crc_next == record3_crc;
    end

    wire frame_good = record4_good;

    assign row_write      = record3_row;
    assign row_data       = {record3_high, record3_low};
    assign commit_request = record4_control == CONTROL_TERM && frame_good;
    assign abort_request  = record4_control == CONTROL_ABORT || (record4_control == CONTROL_TERM && !frame_good);
    assign drop_request   = record4_control == CONTROL_DROP;
    assign record_control = record3_control != CONTROL_NONE;
    assign check_start    = record3_check_start;
    assign check_up       = record3_check_up;
    assign check_down     = record3_check_down;
    assign check_distance = record3_distance;
    assign later_rows     = record2_row || record2_control != CONTROL_NONE || record1_row;
    assign later_check    = record2_check_start || record2_check_up || record2_check_down;

    // Status fields for the link state, in the cycle of the marker check
    always @(posedge clk) begin
        if (!rst_n)
            status_valid <= 1'b0;
        else
            status_valid <= record3_status;
    end

    always @(posedge clk) begin
        status_state <= record3_state;
        status_limit <= record3_limit;
        status_seq   <= record3_seq;
        status_ends  <= record3_ends;
        status_epoch <= record3_epochs[3:0];
        status_echo  <= record3_epochs[7:4];
    end

    // Two blocks with sequence numbers share a step only when the record can
    // keep the fields of both
    wire [1:0] carries_seq  = block_start | block_status;
    wire       fields_agree = block_payload[0][47:32] == block_payload[1][47:32]
                              && block_payload[0][15:10] == block_payload[1][15:10]
                              && (block_start[1] || (block_payload[0][9:8] == block_payload[1][9:8]
                                                     && block_payload[0][55:48] == block_payload[1][55:48]));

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
            assert (!(record1_seq_valid && record1_row));
            assert (!(block_use == 2'b11 && &carries_seq && !(block_status[0] && fields_agree)));
            assert (!(record3_row && record4_control != CONTROL_NONE));
            assert (!(stripe_take && !stripe_valid));
        end
    end

endmodule
