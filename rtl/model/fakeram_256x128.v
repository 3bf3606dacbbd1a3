// ----------------------------------------------------------------------------
// fakeram_256x128.v  Behavioural model of the kit's 256x128 SRAM
// ----------------------------------------------------------------------------
// The kit's own model ORs each write into the old word, so the project uses
// this one. A write returns the old word. Without a read the output holds.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
