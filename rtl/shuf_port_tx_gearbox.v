// ----------------------------------------------------------------------------
// shuf_port_tx_gearbox.v  Lane gearbox, 33-bit halves into 32-bit words
// ----------------------------------------------------------------------------
module shuf_port_tx_gearbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  fill,
    input  wire        pause,
    input  wire [32:0] half,
    output reg  [31:0] word
);

    // fill bits wait in spill; each half adds one more, and after 32 halves
    // the pause cycle sends the spill alone
    reg  [31:0] spill;

    wire [63:0] placed = {31'd0, half} << fill;

    always @(posedge clk) begin
        if (!rst_n) begin
            word  <= 32'd0;
            spill <= 32'd0;
        end else if (pause) begin
            word  <= spill;
            spill <= 32'd0;
        end else begin
            word  <= placed[31:0] | spill;
            spill <= placed[63:32];
        end
    end

endmodule
