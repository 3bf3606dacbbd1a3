// ----------------------------------------------------------------------------
// shuf_port_rx_align.v  Lane alignment on markers, stripe register
// ----------------------------------------------------------------------------
module shuf_port_rx_align #(
    parameter ADDR  = 4,
    parameter GUARD = 9
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [3:0]            lane_locked,
    input  wire [3:0]            lane_valid,
    input  wire [3:0]            lane_marker,
    input  wire [3:0]            lane_control,
    input  wire [3:0]            lane_bad,
    input  wire [255:0]          lane_payload,
    input  wire [4*ADDR+3:0]     lane_level,
    output reg  [3:0]            lane_take,

    output reg                   aligned,
    output reg                   stripe_valid,
    output reg  [255:0]          stripe_payload,
    output reg  [3:0]            stripe_data,
    output reg  [3:0]            stripe_start,
    output reg  [3:0]            stripe_term,
    output reg  [3:0]            stripe_status,
    output reg  [3:0]            stripe_same_count,
    output reg  [3:0]            stripe_same_state,
    input  wire                  stripe_take
);

    // GUARD leaves room for the 9 words that can arrive in the 11.8 ns before
    // the writer sees a word read after the level reaches LIMIT (4 core cycles
    // of write pointer synchronisation and level register, 3 core cycles from
    // giving up the marker to the first read and 4 lane cycles of read
    // pointer synchronisation, counting a late resolution in each
    // synchroniser).
    localparam [ADDR:0] DEPTH = 1 << ADDR;
    localparam [ADDR:0] LIMIT = DEPTH - GUARD;

    localparam [7:0] TYPE_STATUS = 8'h1E;
    localparam [7:0] TYPE_START  = 8'h78;
    localparam [7:0] TYPE_TERM   = 8'h87;

    // ------------------------------------------------------------------------
    // Block types
    // ------------------------------------------------------------------------

    wire [31:0] status_check;
    reg  [3:0]  is_data;
    reg  [3:0]  is_start;
    reg  [3:0]  is_term;
    reg  [3:0]  is_status;
    reg  [3:0]  guard;
    reg  [3:0]  same_count;
    reg  [3:0]  same_state;
    integer     lane;
    integer     pair;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_check
            shuf_crc8_d56 u_status_check (
                .data (lane_payload[64*lane_index +: 56]),
                .crc  (status_check[8*lane_index +: 8])
            );
        end
    endgenerate

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            is_data[lane]   = !lane_bad[lane] && !lane_control[lane];
            is_start[lane]  = !lane_bad[lane] && lane_control[lane] && lane_payload[64*lane +: 8] == TYPE_START
                              && lane_payload[64*lane+56 +: 8] == status_check[8*lane +: 8];
            is_term[lane]   = !lane_bad[lane] && lane_control[lane] && lane_payload[64*lane +: 8] == TYPE_TERM;
            is_status[lane] = !lane_bad[lane] && lane_control[lane] && lane_payload[64*lane +: 8] == TYPE_STATUS
                              && lane_payload[64*lane+56 +: 8] == status_check[8*lane +: 8];
            guard[lane]     = lane_level[(ADDR+1)*lane +: ADDR+1] >= LIMIT;
        end
    end

    // Field agreement within each decoder pair
    // The decoder's steps can begin at any lane, so the pairs are lanes 0 and
    // 1, lanes 2 and 3, lanes 1 and 2, and the last loaded stripe's lane 3
    // with lane 0.
    wire [63:0] pair_first  [0:3];
    wire [63:0] pair_second [0:3];

    assign pair_first[0]  = lane_payload[63:0];
    assign pair_second[0] = lane_payload[127:64];
    assign pair_first[1]  = lane_payload[191:128];
    assign pair_second[1] = lane_payload[255:192];
    assign pair_first[2]  = lane_payload[127:64];
    assign pair_second[2] = lane_payload[191:128];
    assign pair_first[3]  = stripe_payload[255:192];
    assign pair_second[3] = lane_payload[63:0];

    always @(*) begin
        for (pair = 0; pair < 4; pair = pair + 1) begin
            same_count[pair] = pair_first[pair][15:10] == pair_second[pair][15:10]
                               && pair_first[pair][47:32] == pair_second[pair][47:32];
            same_state[pair] = pair_first[pair][9:8] == pair_second[pair][9:8]
                               && pair_first[pair][55:48] == pair_second[pair][55:48];
        end
    end

    // ------------------------------------------------------------------------
    // Alignment
    // ------------------------------------------------------------------------

    wire [3:0] marker_ready = lane_valid & lane_marker;
    wire       all_locked   = &lane_locked;
    wire       all_valid    = &lane_valid;
    wire       all_marker   = &marker_ready;
    wire       any_marker   = |marker_ready;
    wire       stripe_free  = !stripe_valid || stripe_take;

    // A waiting lane gives up its marker before its FIFO can overflow
    wire [3:0] hold = marker_ready & lane_locked & ~guard;

    reg        stripe_load;
    reg        aligned_next;

    always @(*) begin
        lane_take    = 4'b0000;
        stripe_load  = 1'b0;
        aligned_next = aligned;
        if (!aligned) begin
            if (all_locked && all_marker) begin
                lane_take    = 4'b1111;
                aligned_next = 1'b1;
            end else begin
                lane_take = lane_valid & ~hold;
            end
        end else if (!all_locked) begin
            aligned_next = 1'b0;
        end else if (all_valid) begin
            if (all_marker) begin
                lane_take = 4'b1111;
            end else if (any_marker) begin
                aligned_next = 1'b0;
            end else if (stripe_free) begin
                lane_take   = 4'b1111;
                stripe_load = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            aligned      <= 1'b0;
            stripe_valid <= 1'b0;
        end else begin
            aligned <= aligned_next;
            if (stripe_load)
                stripe_valid <= 1'b1;
            else if (stripe_take)
                stripe_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stripe_load) begin
            stripe_payload    <= lane_payload;
            stripe_data       <= is_data;
            stripe_start      <= is_start;
            stripe_term       <= is_term;
            stripe_status     <= is_status;
            stripe_same_count <= same_count;
            stripe_same_state <= same_state;
        end
    end

    // Checks. They wait until rst_n has been low for 8 cycles: a random start
    // can hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // A lane that is not read with the others never fills its FIFO
    integer check_lane;

    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            assert (!stripe_take || stripe_valid);
            for (check_lane = 0; check_lane < 4; check_lane = check_lane + 1)
                assert (aligned || lane_level[(ADDR+1)*check_lane +: ADDR+1] != DEPTH);
        end
    end

endmodule
