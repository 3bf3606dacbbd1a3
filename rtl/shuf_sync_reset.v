// ----------------------------------------------------------------------------
// shuf_sync_reset.v  Reset synchroniser, asynchronous assert
// ----------------------------------------------------------------------------
// The only asynchronous flops of the design. Assertion is immediate and
// release is taken through two stages of the destination clock.
module shuf_sync_reset (
    input  wire clk,
    input  wire rst_n_async,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n = stage2;

endmodule
