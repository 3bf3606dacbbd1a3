// ----------------------------------------------------------------------------
// shuf_crc32_d64.v  CRC-32 step over one 64-bit payload
// ----------------------------------------------------------------------------
module shuf_crc32_d64 (
    input  wire [31:0] crc_in,
    input  wire [63:0] data,
    output wire [31:0] crc_out
);

    localparam [31:0] POLY = 32'h04C1_1DB7;

    // Column of the step matrix for one output bit, over {crc_in, data}
    function [95:0] term_mask;
        input [4:0] out_bit;
        integer source;
        integer bit_index;
        reg [31:0] state;
        reg [95:0] unit;
        reg        feedback;
        begin
            term_mask = 96'd0;
            for (source = 0; source < 96; source = source + 1) begin
                unit = 96'd0;
                unit[source] = 1'b1;
                state = unit[95:64];
                for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
                    feedback = state[31] ^ unit[bit_index];
                    state = {state[30:0], 1'b0} ^ (POLY & {32{feedback}});
                end
                term_mask[source] = state[out_bit];
            end
        end
    endfunction

    // Balanced XOR tree for each output bit, data bit 63 first
    genvar out_index;
    generate
        for (out_index = 0; out_index < 32; out_index = out_index + 1) begin : g_bit
            localparam [95:0] MASK = term_mask(out_index[4:0]);
            assign crc_out[out_index] = ^({crc_in, data} & MASK);
        end
    endgenerate

endmodule
