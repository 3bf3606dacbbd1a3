// ----------------------------------------------------------------------------
// shuf_port_rx_lane.v  Lane gearbox, block lock, descrambler, markers
// ----------------------------------------------------------------------------
module shuf_port_rx_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        word_ready,
    input  wire [31:0] word,
    output wire        word_take,

    output reg         locked,
    output reg         block_valid,
    output reg         block_marker,
    output reg         block_control,
    output reg         block_bad,
    output reg  [63:0] block_payload,
    input  wire        block_take
);

    localparam [7:0]  LANE_BYTE = LANE;
    localparam [63:0] MARKER    = {~LANE_BYTE, 8'hDE, 8'h97, 8'h3E, LANE_BYTE, 8'h21, 8'h68, 8'hC1};

    // ------------------------------------------------------------------------
    // Gearbox: four word slots, oldest word in slot 0, bit 0 first
    // ------------------------------------------------------------------------

    reg  [127:0] buffer;
    reg  [2:0]   words;
    reg  [4:0]   offset;
    reg          raw_valid;
    reg  [65:0]  raw_block;
    reg  [5:0]   good_count;
    reg  [5:0]   window_count;
    reg  [3:0]   bad_count;

    wire [127:0] aligned_bits = buffer >> offset;
    wire [65:0]  candidate    = aligned_bits[65:0];
    wire         header_ok    = candidate[0] ^ candidate[1];
    wire         available    = words[2] || (words == 3'd3 && offset != 5'd31);

    // Only registered state decides a step, so the FIFO read stays short
    wire         stage_free = !raw_valid || !block_valid;
    wire         consume    = available && (!locked || stage_free);
    wire         advance    = consume && (locked || header_ok);
    wire         slip       = consume && !locked && !header_ok;

    wire         raw_load   = advance && locked;
    wire         block_load = raw_valid && (!block_valid || block_take);

    // A slip moves on by a whole block and one bit (67 bits), as clause 49
    // hunts, so that a hunting lane reads at least a block in every step and
    // keeps up with its FIFO
    reg  [1:0]   drop;
    reg  [4:0]   offset_next;
    always @(*) begin
        drop = 2'd0;
        offset_next = offset;
        if (advance) begin
            drop = (offset >= 5'd30) ? 2'd3 : 2'd2;
            offset_next = offset + 5'd2;
        end else if (slip) begin
            drop = (offset >= 5'd29) ? 2'd3 : 2'd2;
            offset_next = offset + 5'd3;
        end
    end

    wire [2:0]   words_left = words - {1'b0, drop};
    assign word_take = word_ready && !words[2];

    // The next buffer for every possible drop is built from registers alone,
    // and the drop picks one at the end
    reg  [127:0] buffer_option [0:3];
    integer      option;
    integer      slot;

    always @(*) begin
        for (option = 0; option < 4; option = option + 1) begin
            buffer_option[option] = buffer >> (32 * option);
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (word_take && {29'd0, words} == slot + option)
                    buffer_option[option][32*slot +: 32] = word;
            end
        end
    end

    always @(posedge clk) begin
        buffer <= buffer_option[drop];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            words  <= 3'd0;
            offset <= 5'd0;
        end else begin
            words  <= words_left + {2'd0, word_take};
            offset <= offset_next;
        end
    end

    // ------------------------------------------------------------------------
    // Block lock
    // ------------------------------------------------------------------------

    // Headers after lock are counted as blocks leave the raw stage
    wire raw_bad = raw_block[0] == raw_block[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            locked       <= 1'b0;
            good_count   <= 6'd0;
            window_count <= 6'd0;
            bad_count    <= 4'd0;
        end else if (!locked) begin
            if (slip)
                good_count <= 6'd0;
            else if (advance)
                good_count <= good_count + 6'd1;
            if (advance && good_count == 6'd63) begin
                locked       <= 1'b1;
                window_count <= 6'd0;
                bad_count    <= 4'd0;
            end
        end else if (block_load) begin
            window_count <= window_count + 6'd1;
            if (raw_bad && bad_count == 4'd15) begin
                locked     <= 1'b0;
                good_count <= 6'd0;
            end
            if (window_count == 6'd63)
                bad_count <= 4'd0;
            else if (raw_bad)
                bad_count <= bad_count + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Raw block stage
    // ------------------------------------------------------------------------


    always @(posedge clk) begin
        if (raw_load)
            raw_block <= candidate;
    end

    always @(posedge clk) begin
        if (!rst_n)
            raw_valid <= 1'b0;
        else if (raw_load)
            raw_valid <= 1'b1;
        else if (block_load)
            raw_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Descrambler and marker detection
    // ------------------------------------------------------------------------

    // Markers are sent unscrambled and leave the descrambler state alone
    reg  [57:0]  history;
    wire [63:0]  raw_payload = raw_block[65:2];
    wire [121:0] stream      = {raw_payload, history};
    wire [63:0]  descrambled = raw_payload ^ stream[82:19] ^ stream[63:0];
    wire         raw_control = raw_block[1:0] == 2'b10;
    wire         raw_marker  = raw_control && raw_payload == MARKER;

    always @(posedge clk) begin
        if (block_load) begin
            block_marker  <= raw_marker;
            block_control <= raw_control;
            block_bad     <= raw_bad;
            block_payload <= raw_marker ? raw_payload : descrambled;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            history <= 58'd0;
        else if (block_load && !raw_marker)
            history <= raw_payload[63:6];
    end

    always @(posedge clk) begin
        if (!rst_n)
            block_valid <= 1'b0;
        else if (block_load)
            block_valid <= 1'b1;
        else if (block_take)
            block_valid <= 1'b0;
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
        if (rst_n && reset_cycles[3])
            assert (!block_take || block_valid);
    end

endmodule
