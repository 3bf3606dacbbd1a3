// ----------------------------------------------------------------------------
// shuf_merge_local.v  Local merge queue of 16 rows
// ----------------------------------------------------------------------------
module shuf_merge_local (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         local_valid,
    input  wire [127:0] local_data,
    input  wire         grant,
    input  wire         consume,
    input  wire         rewind,
    output reg  [127:0] rd_data,
    output reg  [8:0]   added,
    output reg          release_pulse
);

    reg [127:0] rows [0:15];
    reg [4:0]   write_ptr;
    reg [4:0]   read_ptr;
    reg [4:0]   consume_ptr;
    reg [3:0]   read_addr;
    reg         read_pending;

    wire [4:0] held         = write_ptr - consume_ptr;
    wire [4:0] consume_next = consume_ptr + {4'd0, consume};
    wire [4:0] restored     = read_ptr - consume_ptr;

    // Row storage
    always @(posedge clk) begin
        if (local_valid)
            rows[write_ptr[3:0]] <= local_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            write_ptr <= 5'd0;
        else if (local_valid)
            write_ptr <= write_ptr + 5'd1;
    end

    // Read in step with the receive buffer SRAMs
    // The address is taken at the grant and the row is registered one cycle
    // later, so local rows reach the merge register in the same cycle as
    // rows read from an SRAM.
    always @(posedge clk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= grant;
        if (grant)
            read_addr <= read_ptr[3:0];
        if (read_pending)
            rd_data <= rows[read_addr];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr    <= 5'd0;
            consume_ptr <= 5'd0;
        end else begin
            if (rewind)
                read_ptr <= consume_ptr;
            else if (grant)
                read_ptr <= read_ptr + 5'd1;
            consume_ptr <= consume_next;
        end
    end

    // Rows made available to the arbiter
    always @(posedge clk) begin
        if (!rst_n)
            added <= 9'd0;
        else
            added <= {8'd0, local_valid} + (rewind ? {4'd0, restored} : 9'd0);
    end

    // Slot returned after its row has been read
    always @(posedge clk) begin
        if (!rst_n)
            release_pulse <= 1'b0;
        else
            release_pulse <= consume;
    end

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // Protocol checks
    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            if (local_valid)
                assert (held != 5'd16);
            assert (!(grant && rewind));
            assert (!(consume && rewind));
            if (grant)
                assert (read_ptr != write_ptr);
        end
    end

endmodule
