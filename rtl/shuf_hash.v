// ----------------------------------------------------------------------------
// shuf_hash.v  Key hash: route value and set indices
// ----------------------------------------------------------------------------
module shuf_hash (
    input  wire [119:0] key,
    output wire [15:0]  route,
    output wire [9:0]   lidx,
    output wire [9:0]   fidx
);

    wire [3:0] fold = key[39:36] ^ key[79:76] ^ key[119:116];

    assign route = key[15:0] ^ key[55:40] ^ key[95:80];
    assign lidx  = key[25:16] ^ key[65:56] ^ key[105:96];
    assign fidx  = key[35:26] ^ key[75:66] ^ key[115:106] ^ {6'b0, fold};

endmodule
