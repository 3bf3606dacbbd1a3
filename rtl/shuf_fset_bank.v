// ----------------------------------------------------------------------------
// shuf_fset_bank.v  Final-set bank: two ways and write queue
// ----------------------------------------------------------------------------
module shuf_fset_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         read,
    input  wire [7:0]   read_set,
    input  wire         sweep,
    input  wire [7:0]   sweep_addr,
    input  wire         clear,
    input  wire         candidate,
    input  wire         push,
    input  wire [7:0]   push_set,
    input  wire         push_way,
    input  wire [126:0] push_word,
    input  wire         pick,
    input  wire [7:0]   pick_set,
    input  wire [119:0] pick_key,
    output wire [1:0]   present,
    output wire [1:0]   equal,
    output wire [126:0] word0,
    output wire [126:0] word1,
    output wire         space
);

    localparam DEPTH      = 6;
    localparam CANDIDATES = DEPTH + 1;

    reg [DEPTH-1:0] entry_valid;
    reg [7:0]       entry_set  [0:DEPTH-1];
    reg             entry_way  [0:DEPTH-1];
    reg [126:0]     entry_word [0:DEPTH-1];
    reg [2:0]       fill;
    reg             ram_ce0;
    reg             ram_ce1;
    reg             ram_we;
    reg [7:0]       ram_addr;
    reg [127:0]     ram_wdata;
    reg             ram_drain;
    reg             selected;
    reg  [7:0]      row_set;
    reg  [119:0]    row_key;
    wire [127:0]    ram_rdata0;
    wire [127:0]    ram_rdata1;
    wire [958:0]    queue_view;

    // Drain in a cycle without a read
    // push offers the row at G5; it is written only with room in the queue.
    wire       drain  = entry_valid[0] & ~read & ~sweep;
    wire [2:0] slot   = drain ? fill - 3'd1 : fill;
    wire       insert = push & space;

    // SRAM input registers
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce0   <= 1'b0;
            ram_ce1   <= 1'b0;
            ram_we    <= 1'b0;
            ram_drain <= 1'b0;
        end else begin
            ram_ce0   <= sweep | read | (drain & ~entry_way[0]);
            ram_ce1   <= sweep | read | (drain & entry_way[0]);
            ram_we    <= sweep | drain;
            ram_drain <= drain;
        end
    end

    always @(posedge clk) begin
        if (sweep)
            ram_addr <= sweep_addr;
        else if (read)
            ram_addr <= read_set;
        else if (drain)
            ram_addr <= entry_set[0];
        if (sweep)
            ram_wdata <= 128'd0;
        else if (drain)
            ram_wdata <= {1'b1, entry_word[0]};
    end

    sram_256x128 u_fset_ram0 (
        .clk   (clk),
        .ce    (ram_ce0),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata0)
    );

    sram_256x128 u_fset_ram1 (
        .clk   (clk),
        .ce    (ram_ce1),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata1)
    );

    // Write queue, oldest entry in slot 0
    always @(posedge clk) begin
        if (!rst_n || clear)
            fill <= 3'd0;
        else
            fill <= fill + {2'd0, insert} - {2'd0, drain};
    end

    // The row at G5 is written into the free slot whether or not it is
    // inserted, and only the valid flag waits for the hit test. A slot that
    // is not made valid is never read, and this keeps the hit test off the
    // enables of the 136-bit entries.
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_slot
            wire         load       = insert && (slot == k);
            wire         fill_entry = candidate && (slot == k);
            wire         above      = (k < DEPTH - 1) ? entry_valid[(k + 1) % DEPTH] : 1'b0;
            wire [7:0]   above_set  = entry_set[(k + 1) % DEPTH];
            wire         above_way  = entry_way[(k + 1) % DEPTH];
            wire [126:0] above_word = entry_word[(k + 1) % DEPTH];

            always @(posedge clk) begin
                if (!rst_n || clear)
                    entry_valid[k] <= 1'b0;
                else if (load)
                    entry_valid[k] <= 1'b1;
                else if (drain)
                    entry_valid[k] <= above;
            end

            always @(posedge clk) begin
                if (fill_entry) begin
                    entry_set[k]  <= push_set;
                    entry_way[k]  <= push_way;
                    entry_word[k] <= push_word;
                end else if (drain && (k < DEPTH - 1)) begin
                    entry_set[k]  <= above_set;
                    entry_way[k]  <= above_way;
                    entry_word[k] <= above_word;
                end
            end
        end
    endgenerate

    // Pending writes, oldest first
    // Slot 0 is the write held in the SRAM input registers, which reaches the
    // array one cycle after a read of the same bank has been issued.
    assign queue_view[136:0] = {ram_drain, ram_addr, ram_ce1, ram_wdata[126:0]};

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_pending
            assign queue_view[137*(k+1) +: 137] = {entry_valid[k], entry_set[k], entry_way[k], entry_word[k]};
        end
    endgenerate

    // Lookup of the row at G4
    // Every bank compares its own words with its own copy of the row, loaded
    // only when the row is for this bank, and gates the results with its own
    // select flop. The final set ORs the four banks, so the select reaches
    // only the results and not the 1,200 bits of words behind them.
    always @(posedge clk) begin
        if (!rst_n)
            selected <= 1'b0;
        else
            selected <= pick;
        if (pick) begin
            row_set <= pick_set;
            row_key <= pick_key;
        end
    end

    // The youngest pending write to a way gives that way's word
    reg  [CANDIDATES-1:0] match0;
    reg  [CANDIDATES-1:0] match1;
    reg  [CANDIDATES-1:0] key_equal;
    reg  [CANDIDATES-1:0] select0;
    reg  [CANDIDATES-1:0] select1;
    reg  [CANDIDATES-1:0] younger0;
    reg  [CANDIDATES-1:0] younger1;
    reg  [126:0]          queued0;
    reg  [126:0]          queued1;

    integer j;

    always @(*) begin
        for (j = 0; j < CANDIDATES; j = j + 1) begin
            match0[j]    = queue_view[137*j+136] & (queue_view[137*j+128 +: 8] == row_set) & ~queue_view[137*j+127];
            match1[j]    = queue_view[137*j+136] & (queue_view[137*j+128 +: 8] == row_set) & queue_view[137*j+127];
            key_equal[j] = (queue_view[137*j +: 120] == row_key);
        end
        younger0[CANDIDATES-1] = 1'b0;
        younger1[CANDIDATES-1] = 1'b0;
        for (j = CANDIDATES - 2; j >= 0; j = j - 1) begin
            younger0[j] = younger0[j+1] | match0[j+1];
            younger1[j] = younger1[j+1] | match1[j+1];
        end
        select0 = match0 & ~younger0;
        select1 = match1 & ~younger1;
        queued0 = 127'd0;
        queued1 = 127'd0;
        for (j = 0; j < CANDIDATES; j = j + 1) begin
            queued0 = queued0 | ({127{select0[j]}} & queue_view[137*j +: 127]);
            queued1 = queued1 | ({127{select1[j]}} & queue_view[137*j +: 127]);
        end
    end

    wire queue_hit0 = |match0;
    wire queue_hit1 = |match1;
    wire equal0     = queue_hit0 ? |(select0 & key_equal) : (ram_rdata0[119:0] == row_key);
    wire equal1     = queue_hit1 ? |(select1 & key_equal) : (ram_rdata1[119:0] == row_key);

    assign present = {2{selected}} & {queue_hit1 | ram_rdata1[127], queue_hit0 | ram_rdata0[127]};
    assign equal   = {2{selected}} & {equal1, equal0};
    assign word0   = {127{selected}} & (queue_hit0 ? queued0 : ram_rdata0[126:0]);
    assign word1   = {127{selected}} & (queue_hit1 ? queued1 : ram_rdata1[126:0]);

    assign space = (fill != DEPTH) | drain;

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
            if (insert)
                assert ((fill != DEPTH) || drain);
            if (push)
                assert (candidate);
            assert (!(push && clear));
            assert (!(read && sweep));
        end
    end

endmodule
