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
    output wire         stripe_take,

    output reg  [15:0]  accounted,
    output wire         row_accept,
    output wire         lost_set,

    output wire         row_write,
    output wire [127:0] row_data,
    output wire         commit_request,
    output wire         abort_request,
    output wire         insert_request,
    output wire [7:0]   insert_ends,
    output wire         next_row,
    output wire         next_control,
    output wire         later_row,

    output reg          status_valid,
    output reg  [1:0]   status_state,
    output reg  [15:0]  status_limit,
    output reg  [15:0]  status_seq,
    output reg  [7:0]   status_ends,

    output reg          frame_while_down,
    output reg          rows_lost,
    output reg          protocol_error
);

    localparam [1:0] CONTROL_NONE  = 2'd0;
    localparam [1:0] CONTROL_TERM  = 2'd1;
    localparam [1:0] CONTROL_ABORT = 2'd2;
    localparam [1:0] STATE_UP      = 2'd2;
    localparam [31:0] POLY         = 32'h04C1_1DB7;

    // ------------------------------------------------------------------------
    // Pair stage: two blocks of the stripe in each cycle
    // ------------------------------------------------------------------------

    reg         part;
    reg         skip_first;
    reg         open;
    reg         half;
    reg  [4:0]  rows;
    reg  [63:0] low;
    reg  [7:0]  ends_last;
    reg  [1:0]  hold;

    wire [63:0] block_payload [0:1];
    wire [1:0]  block_data;
    wire [1:0]  block_start;
    wire [1:0]  block_term;
    wire [1:0]  block_status;
    wire [1:0]  block_use;

    assign block_payload[0] = part ? stripe_payload[191:128] : stripe_payload[63:0];
    assign block_payload[1] = part ? stripe_payload[255:192] : stripe_payload[127:64];
    assign block_data       = part ? stripe_data[3:2]   : stripe_data[1:0];
    assign block_start      = part ? stripe_start[3:2]  : stripe_start[1:0];
    assign block_term       = part ? stripe_term[3:2]   : stripe_term[1:0];
    assign block_status     = part ? stripe_status[3:2] : stripe_status[1:0];

    // A start or status block right after a data block waits one cycle, so
    // that a sequence check never shares a cycle with a row. A status block
    // whose end-marker count moved also gets a record of its own, because it
    // may insert a marker.
    wire ends_moved = block_payload[1][55:48] != ends_last;
    wire active     = stripe_valid && hold == 2'd0;
    wire split      = active && !skip_first
                      && ((block_data[0] && (block_start[1] || block_status[1])) || (block_status[1] && ends_moved));
    assign block_use   = {active && !split, active && !skip_first};
    assign stripe_take = active && part && !split;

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
    reg         pair_status;
    reg  [63:0] pair_status_payload;
    reg         pair_down_frame;
    reg         pair_hold;
    reg  [7:0]  ends_next;
    reg  [63:0] payload;
    integer     step;

    always @(*) begin
        open_next           = open && link_up;
        half_next           = half;
        rows_next           = rows;
        low_next            = low;
        pair_row            = 1'b0;
        pair_high           = block_payload[1];
        pair_low            = low;
        pair_first          = 1'b0;
        pair_control        = CONTROL_NONE;
        pair_crc            = block_payload[1][63:32];
        pair_count_ok       = 1'b0;
        pair_seq_valid      = 1'b0;
        pair_seq            = block_payload[1][23:8];
        pair_status         = 1'b0;
        pair_status_payload = block_payload[1];
        pair_down_frame     = 1'b0;
        pair_hold           = 1'b0;
        ends_next           = ends_last;
        for (step = 0; step < 2; step = step + 1) begin
            payload = block_payload[step];
            if (block_use[step]) begin
                // Data: low half, then high half completes a row
                if (block_data[step]) begin
                    if (open_next && !half_next) begin
                        low_next  = payload;
                        half_next = 1'b1;
                    end else if (open_next && rows_next == 5'd16) begin
                        pair_control = CONTROL_ABORT;
                        open_next    = 1'b0;
                    end else if (open_next) begin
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

                // Start
                end else if (block_start[step]) begin
                    if (open_next)
                        pair_control = CONTROL_ABORT;
                    if (link_up) begin
                        open_next      = 1'b1;
                        half_next      = 1'b0;
                        rows_next      = 5'd0;
                        pair_seq_valid = 1'b1;
                        pair_seq       = payload[23:8];
                    end else begin
                        open_next       = 1'b0;
                        pair_down_frame = 1'b1;
                    end

                // Status, which never belongs inside a frame
                end else if (block_status[step]) begin
                    pair_status         = 1'b1;
                    pair_status_payload = payload;
                    pair_hold           = payload[55:48] != ends_next;
                    ends_next           = payload[55:48];
                    if (link_up && payload[9:8] == STATE_UP) begin
                        pair_seq_valid = 1'b1;
                        pair_seq       = payload[47:32];
                    end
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

    always @(posedge clk) begin
        if (!rst_n) begin
            part       <= 1'b0;
            skip_first <= 1'b0;
            open       <= 1'b0;
            half       <= 1'b0;
            rows       <= 5'd0;
            ends_last  <= 8'd0;
            hold       <= 2'd0;
        end else begin
            open      <= open_next;
            half      <= half_next;
            rows      <= rows_next;
            ends_last <= ends_next;
            // Two empty records after such a status block leave the write
            // and commit slots of an inserted marker free
            if (pair_hold)
                hold <= 2'd2;
            else if (hold != 2'd0)
                hold <= hold - 2'd1;
            if (split) begin
                skip_first <= 1'b1;
            end else if (active) begin
                skip_first <= 1'b0;
                part       <= !part;
            end
        end
    end

    always @(posedge clk) begin
        low <= low_next;
    end

    // ------------------------------------------------------------------------
    // Record stage 1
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
    reg         record1_status;
    reg  [7:0]  record1_ends;

    always @(posedge clk) begin
        if (!rst_n) begin
            record1_row       <= 1'b0;
            record1_control   <= CONTROL_NONE;
            record1_seq_valid <= 1'b0;
            record1_status    <= 1'b0;
            frame_while_down  <= 1'b0;
        end else begin
            record1_row       <= pair_row;
            record1_control   <= pair_control;
            record1_seq_valid <= pair_seq_valid;
            record1_status    <= pair_status;
            frame_while_down  <= pair_down_frame;
        end
    end

    always @(posedge clk) begin
        record1_low      <= pair_low;
        record1_high     <= pair_high;
        record1_first    <= pair_first;
        record1_crc      <= pair_crc;
        record1_count_ok <= pair_count_ok;
        record1_seq      <= pair_seq;
        record1_ends     <= pair_status_payload[55:48];
        status_state     <= pair_status_payload[9:8];
        status_limit     <= pair_status_payload[31:16];
        status_seq       <= pair_status_payload[47:32];
        status_ends      <= pair_status_payload[55:48];
    end

    always @(posedge clk) begin
        if (!rst_n)
            status_valid <= 1'b0;
        else
            status_valid <= pair_status;
    end

    // ------------------------------------------------------------------------
    // Record stage 2: sequence check, CRC of the low half
    // ------------------------------------------------------------------------

    wire [15:0] seq_distance = record1_seq - accounted;
    wire        seq_ahead    = record1_seq_valid && seq_distance != 16'd0 && !seq_distance[15];
    wire        seq_behind   = record1_seq_valid && seq_distance[15];
    wire [31:0] low_term;

    assign row_accept = record1_row;
    assign lost_set   = seq_ahead;

    shuf_crc32_d64 u_crc_low (
        .crc_in  (32'd0),
        .data    (record1_low),
        .crc_out (low_term)
    );

    reg         record2_row;
    reg  [63:0] record2_low;
    reg  [63:0] record2_high;
    reg         record2_first;
    reg  [31:0] record2_term;
    reg  [1:0]  record2_control;
    reg  [31:0] record2_crc;
    reg         record2_count_ok;
    reg         record2_insert;
    reg  [7:0]  record2_ends;

    always @(posedge clk) begin
        if (!rst_n) begin
            accounted       <= 16'd0;
            record2_row     <= 1'b0;
            record2_control <= CONTROL_NONE;
            record2_insert  <= 1'b0;
            rows_lost       <= 1'b0;
            protocol_error  <= 1'b0;
        end else begin
            if (link_restart)
                accounted <= 16'd0;
            else if (seq_ahead)
                accounted <= record1_seq;
            else if (record1_row)
                accounted <= accounted + 16'd1;
            record2_row     <= record1_row;
            record2_control <= record1_control;
            record2_insert  <= record1_status && record1_seq_valid && !seq_behind;
            rows_lost       <= seq_ahead;
            protocol_error  <= seq_behind;
        end
    end

    always @(posedge clk) begin
        record2_low      <= record1_low;
        record2_high     <= record1_high;
        record2_first    <= record1_first;
        record2_term     <= low_term;
        record2_crc      <= record1_crc;
        record2_count_ok <= record1_count_ok;
        record2_ends     <= record1_ends;
    end

    // ------------------------------------------------------------------------
    // Record stage 3: CRC term of the whole row
    // ------------------------------------------------------------------------

    wire [31:0] row_term_next;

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
    reg         record3_insert;
    reg  [7:0]  record3_ends;

    always @(posedge clk) begin
        if (!rst_n) begin
            record3_row     <= 1'b0;
            record3_control <= CONTROL_NONE;
            record3_insert  <= 1'b0;
        end else begin
            record3_row     <= record2_row;
            record3_control <= record2_control;
            record3_insert  <= record2_insert;
        end
    end

    always @(posedge clk) begin
        record3_low      <= record2_low;
        record3_high     <= record2_high;
        record3_first    <= record2_first;
        record3_term     <= row_term_next;
        record3_crc      <= record2_crc;
        record3_count_ok <= record2_count_ok;
        record3_ends     <= record2_ends;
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
    reg         record4_insert;
    reg  [7:0]  record4_ends;

    always @(posedge clk) begin
        if (!rst_n) begin
            record4_control <= CONTROL_NONE;
            record4_insert  <= 1'b0;
        end else begin
            record4_control <= record3_control;
            record4_insert  <= record3_insert;
        end
    end

    // The check compares the register's next value, which already holds the
    // row that shares the record with the terminate block
    always @(posedge clk) begin
        record4_good <= record3_count_ok && frame_crc_next == record3_crc;
        record4_ends <= record3_ends;
    end

    wire frame_good = record4_good;

    assign row_write      = record3_row;
    assign row_data       = {record3_high, record3_low};
    assign commit_request = record4_control == CONTROL_TERM && frame_good;
    assign abort_request  = record4_control == CONTROL_ABORT || (record4_control == CONTROL_TERM && !frame_good);
    assign insert_request = record4_insert && record4_control == CONTROL_NONE;
    assign insert_ends    = record4_ends;
    assign next_row       = record3_row;
    assign next_control   = record3_control != CONTROL_NONE;
    assign later_row      = record2_row;

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(record1_seq_valid && record1_row));
            assert (!(record3_row && record4_control != CONTROL_NONE));
            assert (!(stripe_take && !stripe_valid));
        end
    end

endmodule
