// ----------------------------------------------------------------------------
// shuf_txbuf.v  Transmit buffer of one link and its txq stages
// ----------------------------------------------------------------------------
module shuf_txbuf #(
    parameter ROOM_LIMIT = 244,
    parameter SKID_DEPTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    // router, cycle 6 and 7
    input  wire         write_request,
    input  wire [127:0] write_data,

    // admission
    output wire         room,

    // partition
    output wire         txq_valid,
    output wire [127:0] txq_data,
    input  wire         txq_ready
);

    // ------------------------------------------------------------------------
    // Buffer control
    // ------------------------------------------------------------------------
    // The router's write has priority. A read takes a free cycle and needs a
    // free skid entry, counted by credits that return from the partition end.
    reg  [7:0] write_pointer;
    reg  [7:0] read_pointer;
    reg  [8:0] stored;
    reg  [2:0] credits;
    reg  [1:0] pop_return;

    wire credit_return = pop_return[1];
    wire read_issue    = ~write_request & (stored != 9'd0) & ((credits != 3'd0) | credit_return);

    wire [8:0] stored_next = stored + {8'd0, write_request} - {8'd0, read_issue};

    // Room is taken from the registered count, one row early, to keep the
    // adder out of the compare. ROOM_LIMIT covers the rows that admission can
    // still send after it sees the flag, the end marker of a tlast beat
    // included.

    reg        ram_ce;
    reg        ram_we;
    reg  [7:0] ram_addr;
    reg        room_local;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
            credits       <= SKID_DEPTH;
            ram_ce        <= 1'b0;
            ram_we        <= 1'b0;
            room_local    <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {7'd0, write_request};
            read_pointer  <= read_pointer + {7'd0, read_issue};
            stored        <= stored_next;
            credits       <= credits - {2'd0, read_issue} + {2'd0, credit_return};
            ram_ce        <= write_request | read_issue;
            ram_we        <= write_request;
            room_local    <= stored < ROOM_LIMIT;
        end
        ram_addr <= write_request ? write_pointer : read_pointer;
    end

    // The write data comes straight from the router's last bus register.
    wire [127:0] ram_rdata;

    sram_256x128 u_txbuf_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (write_data),
        .rdata (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Return stages toward admission
    // ------------------------------------------------------------------------
    reg [1:0] room_return;

    always @(posedge clk) begin
        if (!rst_n)
            room_return <= 2'b00;
        else
            room_return <= {room_return[0], room_local};
    end

    assign room = room_return[1];

    // ------------------------------------------------------------------------
    // Read data stages toward the partition
    // ------------------------------------------------------------------------
    reg [1:0]   read_stage;
    reg         forward_valid0;
    reg [127:0] forward_data0;
    reg         forward_valid1;
    reg [127:0] forward_data1;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_stage     <= 2'b00;
            forward_valid0 <= 1'b0;
            forward_valid1 <= 1'b0;
        end else begin
            read_stage     <= {read_stage[0], read_issue};
            forward_valid0 <= read_stage[1];
            forward_valid1 <= forward_valid0;
        end
        if (read_stage[1])
            forward_data0 <= ram_rdata;
        if (forward_valid0)
            forward_data1 <= forward_data0;
    end

    // ------------------------------------------------------------------------
    // Skid buffer at the partition pins
    // ------------------------------------------------------------------------
    reg [127:0] skid_row [0:SKID_DEPTH-1];
    reg [2:0]   skid_head;
    reg [2:0]   skid_tail;
    reg [2:0]   skid_count;
    reg         skid_valid;

    wire pop = skid_valid & txq_ready;

    wire [2:0] skid_count_next = skid_count + {2'd0, forward_valid1} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_head  <= 3'd0;
            skid_tail  <= 3'd0;
            skid_count <= 3'd0;
            skid_valid <= 1'b0;
            pop_return <= 2'b00;
        end else begin
            if (forward_valid1)
                skid_tail <= (skid_tail == SKID_DEPTH - 1) ? 3'd0 : skid_tail + 3'd1;
            if (pop)
                skid_head <= (skid_head == SKID_DEPTH - 1) ? 3'd0 : skid_head + 3'd1;
            skid_count <= skid_count_next;
            skid_valid <= skid_count_next != 3'd0;
            pop_return <= {pop_return[0], pop};
        end
        if (forward_valid1)
            skid_row[skid_tail] <= forward_data1;
    end

    assign txq_valid = skid_valid;
    assign txq_data  = skid_row[skid_head];

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // buffer and skid never overrun
    always @(posedge clk) begin
        if (rst_n && reset_cycles[3] && write_request)
            assert (stored != 9'd256);
        if (rst_n && reset_cycles[3] && forward_valid1)
            assert (skid_count != SKID_DEPTH || pop);
    end

endmodule
