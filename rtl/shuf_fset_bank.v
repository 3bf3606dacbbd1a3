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
    input  wire         push,
    input  wire [7:0]   push_set,
    input  wire         push_way,
    input  wire [126:0] push_word,
    input  wire         pick,
    output wire [127:0] way0_data,
    output wire [127:0] way1_data,
    output wire         space,
    output wire [958:0] pending
);

    localparam DEPTH = 6;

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
    wire [127:0]    ram_rdata0;
    wire [127:0]    ram_rdata1;
    wire [958:0]    queue_view;

    // Drain in a cycle without a read
    wire       drain = entry_valid[0] & ~read & ~sweep;
    wire [2:0] slot  = drain ? fill - 3'd1 : fill;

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
            fill <= fill + {2'd0, push} - {2'd0, drain};
    end

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_slot
            wire         load       = push && (slot == k);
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
                if (load) begin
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

    // Bank select of the row at G4
    // Each bank gates its own words with its own select flop, so the final
    // set ORs the four banks in place of a multiplexer.
    always @(posedge clk) begin
        if (!rst_n)
            selected <= 1'b0;
        else
            selected <= pick;
    end

    assign way0_data = {128{selected}} & ram_rdata0;
    assign way1_data = {128{selected}} & ram_rdata1;
    assign pending   = {959{selected}} & queue_view;

    assign space = (fill != DEPTH) | drain;

    // Protocol checks
    always @(posedge clk) begin
        if (rst_n) begin
            if (push)
                assert ((fill != DEPTH) || drain);
            assert (!(push && clear));
            assert (!(read && sweep));
        end
    end

endmodule
