// ----------------------------------------------------------------------------
// shuf_port_tx_scrambler.v  Block payload scrambler, 1 + x^39 + x^58
// ----------------------------------------------------------------------------
module shuf_port_tx_scrambler (
    input  wire [57:0] history,
    input  wire [63:0] payload,
    output reg  [63:0] scrambled
);

    // history holds the lane's last 58 scrambled bits, the latest at bit 57
    integer bit_index;
    reg [121:0] line;

    always @(*) begin
        line = {64'd0, history};
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
            line[58 + bit_index] = payload[bit_index] ^ line[19 + bit_index] ^ line[bit_index];
        scrambled = line[121:58];
    end

endmodule
