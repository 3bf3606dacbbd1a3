// ----------------------------------------------------------------------------
// shuf_rxbuf_link.v  Receive queue register stages across the strip
// ----------------------------------------------------------------------------
// The partition pins lie up to about 600 um from the receive buffers in the
// centre of the 1,300 um strip. Two stages in each direction keep every leg
// near 250 um, and every port gets the same latency.
module shuf_rxbuf_link (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_valid,
    input  wire         port_commit,
    input  wire         port_abort,
    input  wire [127:0] port_data,
    output wire         port_release,
    output wire [8:0]   port_free,
    output wire         buf_valid,
    output wire         buf_commit,
    output wire         buf_abort,
    output wire [127:0] buf_data,
    input  wire         buf_release,
    input  wire [8:0]   buf_free
);

    reg         near_valid;
    reg         near_commit;
    reg         near_abort;
    reg [127:0] near_data;
    reg         far_valid;
    reg         far_commit;
    reg         far_abort;
    reg [127:0] far_data;
    reg         back_release;
    reg [8:0]   back_free;
    reg         out_release;
    reg [8:0]   out_free;

    // Write stream toward the buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            near_valid  <= 1'b0;
            near_commit <= 1'b0;
            near_abort  <= 1'b0;
            far_valid   <= 1'b0;
            far_commit  <= 1'b0;
            far_abort   <= 1'b0;
        end else begin
            near_valid  <= port_valid;
            near_commit <= port_commit;
            near_abort  <= port_abort;
            far_valid   <= near_valid;
            far_commit  <= near_commit;
            far_abort   <= near_abort;
        end
    end

    // Data stages load every cycle; the buffer reads them only with valid
    always @(posedge clk) begin
        near_data <= port_data;
        far_data  <= near_data;
    end

    // Release and free space toward the partition
    always @(posedge clk) begin
        if (!rst_n) begin
            back_release <= 1'b0;
            back_free    <= 9'd256;
            out_release  <= 1'b0;
            out_free     <= 9'd256;
        end else begin
            back_release <= buf_release;
            back_free    <= buf_free;
            out_release  <= back_release;
            out_free     <= back_free;
        end
    end

    assign buf_valid    = far_valid;
    assign buf_commit   = far_commit;
    assign buf_abort    = far_abort;
    assign buf_data     = far_data;
    assign port_release = out_release;
    assign port_free    = out_free;

endmodule
