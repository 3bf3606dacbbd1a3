// ----------------------------------------------------------------------------
// shuf_rxbuf.v  Receive buffer: one SRAM, commit and abort pointers
// ----------------------------------------------------------------------------
module shuf_rxbuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         wr_valid,
    input  wire         wr_commit,
    input  wire         wr_abort,
    input  wire [127:0] wr_data,
    input  wire         grant,
    input  wire         consume,
    input  wire         rewind,
    output wire [127:0] rd_data,
    output reg  [8:0]   added,
    output reg          release_pulse,
    output reg  [8:0]   free
);

    reg [8:0]   write_ptr;
    reg [8:0]   commit_ptr;
    reg [8:0]   read_base;
    reg         read_step;
    reg [8:0]   consume_ptr;
    reg         ram_ce;
    reg         ram_we;
    reg [7:0]   ram_addr;
    reg [127:0] ram_wdata;

    // The grant arrives late from the merge, so it only sets a flop here. The
    // read pointer is the registered base plus the previous cycle's grant.
    wire [8:0] read_ptr     = read_base + {8'd0, read_step};
    wire [8:0] held         = write_ptr - consume_ptr;
    wire [8:0] consume_next = consume_ptr + {8'd0, consume};
    wire [8:0] committed    = write_ptr - commit_ptr;
    wire [8:0] restored     = read_ptr - consume_ptr;

    // SRAM input registers
    // The write stream has priority; the arbiter never grants this buffer in
    // the cycle in which the last link stage holds a write. The read address
    // is loaded in every cycle without a write and used only with a grant.
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= wr_valid | grant;
            ram_we <= wr_valid;
        end
    end

    always @(posedge clk) begin
        if (wr_valid)
            ram_addr <= write_ptr[7:0];
        else
            ram_addr <= read_ptr[7:0];
        if (wr_valid)
            ram_wdata <= wr_data;
    end

    sram_256x128 u_rxbuf_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (rd_data)
    );

    // Write and commit pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 9'd0;
            commit_ptr <= 9'd0;
        end else begin
            if (wr_valid)
                write_ptr <= write_ptr + 9'd1;
            else if (wr_abort)
                write_ptr <= commit_ptr;
            if (wr_commit)
                commit_ptr <= write_ptr;
        end
    end

    // Read pointers
    // A granted row is consumed when it reaches the merge register. Rows
    // granted behind an end marker are dropped, and in the cycle after the
    // marker is consumed the read pointer returns to the row after it.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_base   <= 9'd0;
            read_step   <= 1'b0;
            consume_ptr <= 9'd0;
        end else begin
            if (rewind)
                read_base <= consume_ptr;
            else
                read_base <= read_ptr;
            read_step   <= grant;
            consume_ptr <= consume_next;
        end
    end

    // Rows made available to the arbiter
    always @(posedge clk) begin
        if (!rst_n)
            added <= 9'd0;
        else
            added <= (wr_commit ? committed : 9'd0) + (rewind ? restored : 9'd0);
    end

    // Credit return
    always @(posedge clk) begin
        if (!rst_n) begin
            release_pulse <= 1'b0;
            free          <= 9'd256;
        end else begin
            release_pulse <= consume;
            free          <= 9'd256 - held;
        end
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
            if (wr_valid)
                assert (held != 9'd256);
            assert (!(wr_valid && (wr_commit || wr_abort)));
            assert (!(grant && wr_valid));
            assert (!(grant && rewind));
            assert (!(consume && rewind));
            if (grant)
                assert (read_ptr != commit_ptr);
        end
    end

endmodule
