// ----------------------------------------------------------------------------
// shuf_egress.v  Distinct and spill output queues
// ----------------------------------------------------------------------------
// Both outputs leave in decision order. A decision is offered only after both
// beats of every earlier decision have been sent, because a spilled key must
// not pass its own distinct beat and a key emitted again must not pass its
// spill beat. A key spilled in its own decision (write queue full) is offered
// on the spill output one cycle after its distinct beat has been sent.
module shuf_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         push,
    input  wire         push_spill,
    input  wire         push_same,
    input  wire [126:0] push_row,
    input  wire [126:0] push_victim,
    input  wire         end_push,
    input  wire         granted,
    output reg          room_granted,
    output reg          room_idle,
    output reg          end_room,
    output wire         idle,
    output wire [127:0] m_distinct_tdata,
    output wire         m_distinct_tvalid,
    input  wire         m_distinct_tready,
    output wire         m_distinct_tlast,
    output wire [127:0] m_spill_tdata,
    output wire         m_spill_tvalid,
    input  wire         m_spill_tready,
    output wire         m_spill_tlast
);

    // A decision arrives 7 cycles after its grant. Room for the next grant
    // counts the stored entries and every grant that may still arrive: the
    // six known from the merge's G0 register onward, the previous cycle's
    // grant when the merge made one, and the next grant itself.
    localparam DEPTH = 12;

    // Entry: spill, same, last, row, victim
    reg [256:0] entries [0:DEPTH-1];
    reg [3:0]   head;
    reg [3:0]   tail;
    reg [4:0]   count;
    reg [4:0]   flight;

    // Output slots
    // Two decisions are held at the outputs, one offered and one waiting, so
    // that a slot is loaded only while it is empty. The ready inputs arrive
    // late from the pins and then reach only the slot flags and the offer
    // pointer, never the queue or the data registers.
    reg [1:0]   slot_distinct;
    reg [1:0]   slot_spill;
    reg [1:0]   slot_armed;
    reg [1:0]   slot_last;
    reg [127:0] slot_row    [0:1];
    reg [127:0] slot_victim [0:1];
    reg         offer;
    reg         load;

    // The end marker enters one cycle after the merge's end_push, from a flop
    // beside the queue: end_push is formed from the merge's pipeline flags
    // across the merge, and in the same cycle it selected all 257 bits of an
    // arrival and enabled the queue and slots (-94 ps at placement). No
    // decision can arrive in that cycle, because end_push waits for an empty
    // pipeline and final set, and the room it saw can only have grown.
    reg end_arrive;

    always @(posedge clk) begin
        if (!rst_n)
            end_arrive <= 1'b0;
        else
            end_arrive <= end_push;
    end

    // A row spilled in its own decision (push_same) is its own victim.
    wire [126:0] victim   = push_same ? push_row : push_victim;
    wire [256:0] incoming = end_arrive ? {3'b101, 254'd0}
                                       : {push_spill, push_same, 1'b0, push_row, victim};
    wire         arrive   = push | end_arrive;

    wire [1:0] slot_full   = slot_distinct | slot_spill | slot_armed;
    wire       stored      = (count != 5'd0);
    wire       take        = ~slot_full[load] & (stored | arrive);
    wire [256:0] next      = stored ? entries[head] : incoming;

    wire         next_spill  = next[256];
    wire         next_same   = next[255];
    wire         next_last   = next[254];
    wire [126:0] next_row    = next[253:127];
    wire [126:0] next_victim = next[126:0];

    // Storage
    wire write = arrive & ~(take & ~stored);
    wire read  = take & stored;
    wire [4:0] count_next = count + {4'd0, write} - {4'd0, read};

    // Grants in flight
    // The entry count after this cycle is count + arrive - take, because a
    // take without a stored entry always has an arrival. The room flags are
    // formed for both values of take, and only a select follows it.
    wire [2:0] flight_count = {2'd0, granted} + {2'd0, flight[0]} + {2'd0, flight[1]} +
                              {2'd0, flight[2]} + {2'd0, flight[3]} + {2'd0, flight[4]};
    wire [4:0] filled       = count + {4'd0, arrive};
    wire [4:0] claimed      = filled + {2'd0, flight_count};

    always @(posedge clk) begin
        if (!rst_n)
            flight <= 5'd0;
        else
            flight <= {flight[3:0], granted};
    end

    always @(posedge clk) begin
        if (write)
            entries[tail] <= incoming;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head         <= 4'd0;
            tail         <= 4'd0;
            count        <= 5'd0;
            room_granted <= 1'b1;
            room_idle    <= 1'b1;
            end_room     <= 1'b1;
        end else begin
            if (write)
                tail <= (tail == DEPTH - 1) ? 4'd0 : tail + 4'd1;
            if (read)
                head <= (head == DEPTH - 1) ? 4'd0 : head + 4'd1;
            count        <= count_next;
            room_granted <= take ? (claimed <= DEPTH - 1) : (claimed <= DEPTH - 2);
            room_idle    <= take ? (claimed <= DEPTH) : (claimed <= DEPTH - 1);
            end_room     <= take ? (filled != DEPTH + 1) : (filled != DEPTH);
        end
    end

    // Handshakes on the offered slot
    wire distinct_sent = slot_distinct[offer] & m_distinct_tready;
    wire spill_sent    = slot_spill[offer] & m_spill_tready;
    wire distinct_done = ~slot_distinct[offer] | distinct_sent;
    wire spill_done    = (~slot_spill[offer] & ~slot_armed[offer]) | spill_sent;
    wire retire        = slot_full[offer] & distinct_done & spill_done;

    // Slot flags
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire loaded  = take & (load == s);
            wire offered = (offer == s);

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_distinct[s] <= 1'b0;
                    slot_spill[s]    <= 1'b0;
                    slot_armed[s]    <= 1'b0;
                    slot_last[s]     <= 1'b0;
                end else if (loaded) begin
                    slot_distinct[s] <= 1'b1;
                    slot_spill[s]    <= next_spill & ~next_same;
                    slot_armed[s]    <= next_spill & next_same;
                    slot_last[s]     <= next_last;
                end else if (offered) begin
                    if (distinct_sent)
                        slot_distinct[s] <= 1'b0;
                    if (slot_armed[s] & distinct_sent) begin
                        slot_spill[s] <= 1'b1;
                        slot_armed[s] <= 1'b0;
                    end else if (spill_sent) begin
                        slot_spill[s] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (loaded)
                    slot_row[s] <= {next_last, next_last ? 127'd0 : next_row};
                if (loaded & next_spill)
                    slot_victim[s] <= {next_last, next_last ? 127'd0 : next_victim};
            end
        end
    endgenerate

    // Slot pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            offer <= 1'b0;
            load  <= 1'b0;
        end else begin
            if (retire)
                offer <= ~offer;
            if (take)
                load <= ~load;
        end
    end

    assign idle = ~stored & ~(|slot_full);

    assign m_distinct_tdata  = slot_row[offer];
    assign m_distinct_tvalid = slot_distinct[offer];
    assign m_distinct_tlast  = slot_last[offer];
    assign m_spill_tdata     = slot_victim[offer];
    assign m_spill_tvalid    = slot_spill[offer];
    assign m_spill_tlast     = slot_last[offer];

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
            assert (!(push && end_push));
            assert (!(push && end_arrive));
            if (write)
                assert (count != DEPTH);
            assert (count_next == filled - {4'd0, take});
            if (!slot_full[offer])
                assert (!slot_full[~offer] && (offer == load));
        end
    end

endmodule
