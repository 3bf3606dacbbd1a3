// ----------------------------------------------------------------------------
// shuf_fset.v  Final set: lookup pipeline G3 to G6 and sweep
// ----------------------------------------------------------------------------
module shuf_fset (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         row_valid,
    input  wire [126:0] row_data,
    input  wire [1:0]   row_bank,
    input  wire [3:0]   row_read,
    input  wire [2:0]   row_tag,
    input  wire         sweep_start,
    output wire         busy,
    output reg          sweep_busy,
    output reg          decision_valid,
    output reg          decision_spill,
    output reg          decision_same,
    output reg  [126:0] decision_row,
    output reg  [126:0] decision_victim
);

    reg  [7:0]   sweep_addr;
    reg  [15:0]  lfsr;
    reg  [2:0]   stamp;

    reg          g3_valid;
    reg  [1:0]   g3_bank;
    reg  [7:0]   g3_set;
    reg  [126:0] g3_row;
    reg  [2:0]   g3_tag;
    reg          g4_valid;
    reg  [1:0]   g4_bank;
    reg  [7:0]   g4_set;
    reg  [126:0] g4_row;
    reg  [2:0]   g4_tag;
    reg          g5_valid;
    reg  [1:0]   g5_bank;
    reg  [7:0]   g5_set;
    reg  [126:0] g5_row;
    reg  [2:0]   g5_tag;
    reg  [1:0]   g5_present;
    reg  [1:0]   g5_equal;
    reg  [126:0] g5_word0;
    reg  [126:0] g5_word1;
    reg          g5_prev_equal;
    reg          g5_prev_same;
    reg          g6_valid;
    reg          g6_push;
    reg          g6_way;

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // Clear sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep_busy) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255)
                sweep_busy <= 1'b0;
        end
    end

    // G3: hash, bank select, SRAM address
    wire [9:0] fidx;

    shuf_hash u_hash (
        .key   (row_data[119:0]),
        .route (),
        .lidx  (),
        .fidx  (fidx)
    );

    // One read flag a bank, registered in the merge: row_valid and row_bank
    // decoded one cycle early.
    wire [3:0] bank_read = row_read;

    always @(posedge clk) begin
        if (!rst_n)
            g3_valid <= 1'b0;
        else
            g3_valid <= row_valid;
        if (row_valid) begin
            g3_bank <= row_bank;
            g3_set  <= fidx[7:0];
            g3_row  <= row_data;
        end
        g3_tag <= row_tag;
    end

    // Banks
    wire [3:0]   bank_push;
    wire         push_way;
    wire [1:0]   bank_present [0:3];
    wire [1:0]   bank_equal   [0:3];
    wire [126:0] bank_word0   [0:3];
    wire [126:0] bank_word1   [0:3];
    wire [3:0]   bank_space;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            shuf_fset_bank u_bank (
                .clk        (clk),
                .rst_n      (rst_n),
                .read       (bank_read[b]),
                .read_set   (fidx[7:0]),
                .sweep      (sweep_busy),
                .sweep_addr (sweep_addr),
                .clear      (sweep_start),
                .candidate  (g5_valid & (g5_bank == b)),
                .push       (bank_push[b]),
                .push_set   (g5_set),
                .push_way   (push_way),
                .push_word  (g5_row),
                .pick       (g3_valid & (g3_bank == b)),
                .pick_set   (g3_set),
                .pick_key   (g3_row[119:0]),
                .present    (bank_present[b]),
                .equal      (bank_equal[b]),
                .word0      (bank_word0[b]),
                .word1      (bank_word1[b]),
                .space      (bank_space[b])
            );

            // Only the bank of the row at G4 may drive the lookup results
            always @(posedge clk) begin
                if (rst_n && reset_cycles[3] && !(g4_valid && (g4_bank == b)))
                    assert ((bank_present[b] == 2'd0) && (bank_equal[b] == 2'd0) &&
                            (bank_word0[b] == 127'd0) && (bank_word1[b] == 127'd0));
            end
        end
    endgenerate

    // G4: both ways of the bank read
    always @(posedge clk) begin
        if (!rst_n)
            g4_valid <= 1'b0;
        else
            g4_valid <= g3_valid;
        if (g3_valid) begin
            g4_bank <= g3_bank;
            g4_set  <= g3_set;
            g4_row  <= g3_row;
        end
        g4_tag <= g3_tag;
    end

    // G5: SRAM words overlaid with the pending writes of the set
    // The pending writes are those not yet in the array when the read was
    // made: the bank's queue and the write held in its SRAM input registers.
    // Each bank gives its own results and the others give zeros.
    wire [1:0]   lookup_present = bank_present[0] | bank_present[1] | bank_present[2] | bank_present[3];
    wire [1:0]   lookup_equal   = bank_equal[0] | bank_equal[1] | bank_equal[2] | bank_equal[3];
    wire [126:0] lookup_word0   = bank_word0[0] | bank_word0[1] | bank_word0[2] | bank_word0[3];
    wire [126:0] lookup_word1   = bank_word1[0] | bank_word1[1] | bank_word1[2] | bank_word1[3];

    always @(posedge clk) begin
        if (!rst_n)
            g5_valid <= 1'b0;
        else
            g5_valid <= g4_valid;
        if (g4_valid) begin
            g5_bank       <= g4_bank;
            g5_set        <= g4_set;
            g5_row        <= g4_row;
            g5_present    <= lookup_present;
            g5_equal      <= lookup_equal;
            g5_word0      <= lookup_word0;
            g5_word1      <= lookup_word1;
            g5_prev_equal <= (g4_row[119:0] == g5_row[119:0]);
            g5_prev_same  <= g5_valid & (g4_bank == g5_bank) & (g4_set == g5_set);
        end
        g5_tag <= g4_tag;
    end

    // G6: the previous row's insert, hit test, victim and outputs
    // The queue is full when it holds 6 writes in this cycle, the previous
    // row's push included, and none of them leaves for the SRAM in this cycle.
    // Each bank knows its own room: the row's bank is offered the miss and
    // takes it only with room, so that the room never travels to the centre
    // and back before the bank's own registers. The victim word does not wait
    // for the room either: a row spilled in its own decision (decision_same)
    // is taken from decision_row by the output queue.
    wire [1:0] bypass = {2{g6_push & g5_prev_same}} & {g6_way, ~g6_way};
    wire [1:0] present = g5_present | bypass;
    wire [1:0] equal   = (bypass & {2{g5_prev_equal}}) | (~bypass & g5_equal);
    wire [126:0] word0 = bypass[0] ? decision_row : g5_word0;
    wire [126:0] word1 = bypass[1] ? decision_row : g5_word1;

    wire hit    = |(present & equal);
    wire victim = ~present[0] ? 1'b0 : (~present[1] ? 1'b1 : lfsr[0]);
    wire full   = ~bank_space[g5_bank];
    wire miss   = g5_valid & ~hit;
    wire insert = miss & ~full;
    wire evict  = victim ? present[1] : present[0];

    assign bank_push = {4{miss}} & (4'b0001 << g5_bank);
    assign push_way  = victim;

    always @(posedge clk) begin
        if (!rst_n) begin
            g6_valid       <= 1'b0;
            g6_push        <= 1'b0;
            decision_valid <= 1'b0;
            decision_spill <= 1'b0;
            decision_same  <= 1'b0;
        end else begin
            g6_valid       <= g5_valid;
            g6_push        <= insert;
            decision_valid <= miss;
            decision_spill <= miss & (full | evict);
            decision_same  <= miss & full;
        end
        if (g5_valid) begin
            g6_way          <= victim;
            decision_row    <= g5_row;
            decision_victim <= victim ? word1 : word0;
        end
    end

    // Victim choice
    always @(posedge clk) begin
        if (!rst_n)
            lfsr <= 16'hACE1;
        else
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    assign busy = g3_valid | g4_valid | g5_valid | g6_valid;

    // Decision latency: registered exactly 6 cycles after the grant
    always @(posedge clk) begin
        if (!rst_n)
            stamp <= 3'd0;
        else
            stamp <= stamp + 3'd1;
    end

    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            if (g5_valid)
                assert (stamp - g5_tag == 3'd6);
            assert (!(row_valid && sweep_busy));
            if (row_valid)
                assert (row_bank == fidx[9:8]);
            assert (row_read == ({4{row_valid}} & (4'b0001 << row_bank)));
            assert (!(sweep_start && busy));
        end
    end

endmodule
