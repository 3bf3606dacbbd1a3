// ----------------------------------------------------------------------------
// shuf_local_set.v  Local set: lookup, repeat test, insert queues, sweep
// ----------------------------------------------------------------------------
module shuf_local_set (
    input  wire         clk,
    input  wire         rst_n,

    // cycle 0
    input  wire         in_valid,
    input  wire         in_marker,
    input  wire [127:0] in_row,

    // cycle 2
    output reg  [15:0]  route,

    // cycle 3
    output reg          row_valid,
    output reg          row_marker,
    output reg  [127:0] row_data,

    // cycle 4
    input  wire [126:0] decided_row,
    output reg          repeat_found,

    output wire         sweep_last
);

    localparam [127:0] MARKER = {1'b1, 127'b0};

    // ------------------------------------------------------------------------
    // Cycle 1: hash, bank and index
    // ------------------------------------------------------------------------
    wire [15:0] in_route;
    wire [9:0]  in_lidx;

    shuf_hash u_hash (
        .key   (in_row[119:0]),
        .route (in_route),
        .lidx  (in_lidx),
        .fidx  ()
    );

    wire       in_lookup = in_valid & ~in_marker;
    wire [3:0] lookup;

    assign lookup[0] = in_lookup & (in_lidx[9:8] == 2'd0);
    assign lookup[1] = in_lookup & (in_lidx[9:8] == 2'd1);
    assign lookup[2] = in_lookup & (in_lidx[9:8] == 2'd2);
    assign lookup[3] = in_lookup & (in_lidx[9:8] == 2'd3);

    reg         valid1;
    reg         marker1;
    reg [127:0] row1;
    reg [1:0]   bank1;
    reg [7:0]   index1;
    reg [15:0]  route1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1  <= 1'b0;
            marker1 <= 1'b0;
        end else begin
            valid1  <= in_valid;
            marker1 <= in_marker;
        end
        if (in_valid) begin
            row1   <= in_marker ? MARKER : in_row;
            bank1  <= in_lidx[9:8];
            index1 <= in_lidx[7:0];
            route1 <= in_route;
        end
    end

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------
    // Starts out of reset and when an end marker reaches cycle 3. The queues
    // are flushed at the start because their keys belong to the old stream.
    reg       sweep_active;
    reg [7:0] sweep_index;

    wire sweep_start = row_valid & row_marker;

    assign sweep_last = sweep_active & (sweep_index == 8'hFF);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_index  <= 8'd0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_index  <= 8'd0;
        end else if (sweep_active) begin
            sweep_active <= ~sweep_last;
            sweep_index  <= sweep_index + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Banks, write queues and SRAM input registers
    // ------------------------------------------------------------------------
    reg          insert4;
    reg  [1:0]   bank4;
    reg  [7:0]   index4;

    reg          valid2;
    reg          marker2;
    reg  [127:0] row2;
    reg  [1:0]   bank2;
    reg  [7:0]   index2;

    wire [511:0] ram_rdata;
    wire [7:0]   queue_hit2;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank

            // write queue, entry 0 is the head
            reg         entry_valid [0:1];
            reg [7:0]   entry_index [0:1];
            reg [126:0] entry_word  [0:1];

            // A bank is written only when it is read neither now nor in the
            // previous cycle. A write issued one cycle after a read would land
            // after the read and leave the queue before that row compares.
            reg read_last;

            wire pop  = entry_valid[0] & ~sweep_active & ~lookup[bank] & ~read_last;
            wire push = insert4 & (bank4 == bank) & ~sweep_start;
            wire room = ~entry_valid[1] | pop;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_last      <= 1'b0;
                    entry_valid[0] <= 1'b0;
                    entry_valid[1] <= 1'b0;
                end else begin
                    read_last <= lookup[bank];
                    if (sweep_start) begin
                        entry_valid[0] <= 1'b0;
                        entry_valid[1] <= 1'b0;
                    end else if (pop) begin
                        entry_valid[0] <= entry_valid[1] | push;
                        entry_valid[1] <= entry_valid[1] & push;
                    end else if (push & ~entry_valid[0]) begin
                        entry_valid[0] <= 1'b1;
                    end else if (push) begin
                        entry_valid[1] <= 1'b1;
                    end
                end
            end

            // A push to a full queue is dropped, which only weakens the filter.
            always @(posedge clk) begin
                if (pop) begin
                    entry_index[0] <= entry_valid[1] ? entry_index[1] : index4;
                    entry_word[0]  <= entry_valid[1] ? entry_word[1] : decided_row[126:0];
                end else if (push & ~entry_valid[0]) begin
                    entry_index[0] <= index4;
                    entry_word[0]  <= decided_row[126:0];
                end
                if (push & room & (entry_valid[0] & (entry_valid[1] | ~pop))) begin
                    entry_index[1] <= index4;
                    entry_word[1]  <= decided_row[126:0];
                end
            end

            // SRAM input registers, straight into the macro
            reg         ram_ce;
            reg         ram_we;
            reg [7:0]   ram_addr;
            reg [127:0] ram_wdata;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ram_ce <= 1'b0;
                    ram_we <= 1'b0;
                end else begin
                    ram_ce <= sweep_active | lookup[bank] | pop;
                    ram_we <= sweep_active | (~lookup[bank] & pop);
                end
                if (sweep_active) begin
                    ram_addr  <= sweep_index;
                    ram_wdata <= 128'd0;
                end else if (lookup[bank]) begin
                    ram_addr  <= in_lidx[7:0];
                end else if (pop) begin
                    ram_addr  <= entry_index[0];
                    ram_wdata <= {1'b1, entry_word[0]};
                end
            end

            sram_256x128 u_lset_ram (
                .clk   (clk),
                .ce    (ram_ce),
                .we    (ram_we),
                .addr  (ram_addr),
                .wdata (ram_wdata),
                .rdata (ram_rdata[128*bank +: 128])
            );

            // queue entries against the row at cycle 2
            assign queue_hit2[2*bank]     = entry_valid[0] & (entry_word[0][119:0] == row2[119:0]);
            assign queue_hit2[2*bank + 1] = entry_valid[1] & (entry_word[1][119:0] == row2[119:0]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 2: SRAM read, early compare
    // ------------------------------------------------------------------------
    // At cycle 2 the queue of the row's bank cannot lose an entry before the
    // row compares, because the bank is not written for two cycles after its
    // read. Its entries and the row deciding now are therefore tested here.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid2  <= 1'b0;
            marker2 <= 1'b0;
        end else begin
            valid2  <= valid1;
            marker2 <= marker1;
        end
        if (valid1) begin
            row2   <= row1;
            bank2  <= bank1;
            index2 <= index1;
            route  <= route1;
        end
    end

    // The nine compares are registered apart and joined at cycle 3.
    wire decided_hit2 = insert4 & (decided_row[119:0] == row2[119:0]);

    // ------------------------------------------------------------------------
    // Cycle 3: read data registered, late compare
    // ------------------------------------------------------------------------
    reg [120:0] word3;
    reg [8:0]   early_hit3;
    reg [1:0]   bank3;
    reg [7:0]   index3;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid  <= 1'b0;
            row_marker <= 1'b0;
        end else begin
            row_valid  <= valid2;
            row_marker <= marker2;
        end
        if (valid2) begin
            row_data   <= row2;
            word3      <= {ram_rdata[128*bank2 + 127], ram_rdata[128*bank2 +: 120]};
            early_hit3 <= {decided_hit2, queue_hit2};
            bank3      <= bank2;
            index3     <= index2;
        end
    end

    wire word_hit    = word3[120] & (word3[119:0] == row_data[119:0]);
    wire decided_hit = insert4 & (decided_row[119:0] == row_data[119:0]);
    wire key_row     = row_valid & ~row_marker;
    wire hit         = (|early_hit3) | word_hit | decided_hit;

    // ------------------------------------------------------------------------
    // Cycle 4: decision, insert pushed in the next cycle
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            repeat_found <= 1'b0;
            insert4      <= 1'b0;
        end else begin
            repeat_found <= key_row & hit;
            insert4      <= key_row & ~hit;
        end
        bank4  <= bank3;
        index4 <= index3;
    end

endmodule
