// ----------------------------------------------------------------------------
// shuf_crc8_d56.v  CRC-8 of a status block's 56-bit body
// ----------------------------------------------------------------------------
module shuf_crc8_d56 (
    input  wire [55:0] data,
    output wire [7:0]  crc
);

    localparam [7:0] POLY = 8'h07;

    // Column of the matrix for one output bit, preset zero
    function [55:0] term_mask;
        input [2:0] out_bit;
        integer source;
        integer bit_index;
        reg [7:0]  state;
        reg [55:0] unit;
        reg        feedback;
        begin
            term_mask = 56'd0;
            for (source = 0; source < 56; source = source + 1) begin
                unit = 56'd0;
                unit[source] = 1'b1;
                state = 8'h00;
                for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1) begin
                    feedback = state[7] ^ unit[bit_index];
                    state = {state[6:0], 1'b0} ^ (POLY & {8{feedback}});
                end
                term_mask[source] = state[out_bit];
            end
        end
    endfunction

    genvar out_index;
    generate
        for (out_index = 0; out_index < 8; out_index = out_index + 1) begin : g_bit
            localparam [55:0] MASK = term_mask(out_index[2:0]);
            assign crc[out_index] = ^(data & MASK);
        end
    endgenerate

endmodule
