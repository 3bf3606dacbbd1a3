// ----------------------------------------------------------------------------
// shuf_sync_gray.v  Two-stage synchroniser for a Gray-coded bus
// ----------------------------------------------------------------------------
module shuf_sync_gray #(
    parameter WIDTH = 4
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire [WIDTH-1:0] d,
    input  wire             clk,
    input  wire             rst_n,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

    // Gray step check at the source. It waits until src_rst_n has been low
    // for 8 cycles of src_clk, as the other checks wait for their resets: a
    // random start can hold src_rst_n, d_last_valid and the source's flops
    // high before any reset has acted, and every reset lasts at least 16.
    // Only the assertion reads these.
    reg [WIDTH-1:0] d_last;
    reg             d_last_valid;
    reg [3:0]       reset_cycles = 4'd0;
    integer         flips;
    integer         bit_index;

    always @(posedge src_clk) begin
        if (!src_rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    always @(posedge src_clk) begin
        flips = 0;
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            flips = flips + (d[bit_index] ^ d_last[bit_index]);
        if (src_rst_n && reset_cycles[3] && d_last_valid)
            assert (flips <= 1);
        d_last <= d;
        d_last_valid <= src_rst_n;
    end

endmodule
