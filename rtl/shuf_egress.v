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
    reg         distinct_valid;
    reg         distinct_last;
    reg [127:0] distinct_data;
    reg         spill_valid;
    reg         spill_armed;
    reg         spill_last;
    reg [127:0] spill_data;
    reg [4:0]   flight;

    wire [256:0] incoming = end_push ? {3'b101, 254'd0}
                                     : {push_spill, push_same, 1'b0, push_row, push_victim};
    wire         arrive   = push | end_push;

    // Output stage handshakes
    wire distinct_sent = distinct_valid & m_distinct_tready;
    wire spill_sent    = spill_valid & m_spill_tready;
    wire distinct_free = ~distinct_valid | distinct_sent;
    wire spill_free    = (~spill_valid & ~spill_armed) | spill_sent;
    wire stored        = (count != 5'd0);
    wire take          = distinct_free & spill_free & (stored | arrive);
    wire [256:0] next  = stored ? entries[head] : incoming;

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
    // formed for both outcomes of the output handshakes, which come late from
    // the pins, and only a select follows them.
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

    // Distinct output register
    always @(posedge clk) begin
        if (!rst_n) begin
            distinct_valid <= 1'b0;
            distinct_last  <= 1'b0;
        end else if (take) begin
            distinct_valid <= 1'b1;
            distinct_last  <= next_last;
        end else if (distinct_sent) begin
            distinct_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take)
            distinct_data <= {next_last, next_last ? 127'd0 : next_row};
    end

    // Spill output register
    always @(posedge clk) begin
        if (!rst_n) begin
            spill_valid <= 1'b0;
            spill_armed <= 1'b0;
            spill_last  <= 1'b0;
        end else if (take) begin
            spill_valid <= next_spill & ~next_same;
            spill_armed <= next_spill & next_same;
            spill_last  <= next_last;
        end else if (spill_armed & distinct_sent) begin
            spill_valid <= 1'b1;
            spill_armed <= 1'b0;
        end else if (spill_sent) begin
            spill_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take & next_spill)
            spill_data <= {next_last, next_last ? 127'd0 : next_victim};
    end

    assign idle = ~stored & ~distinct_valid & ~spill_valid & ~spill_armed;

    assign m_distinct_tdata  = distinct_data;
    assign m_distinct_tvalid = distinct_valid;
    assign m_distinct_tlast  = distinct_last;
    assign m_spill_tdata     = spill_data;
    assign m_spill_tvalid    = spill_valid;
    assign m_spill_tlast     = spill_last;

    // Protocol checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && end_push));
            if (write)
                assert (count != DEPTH);
            assert (count_next == filled - {4'd0, take});
        end
    end

endmodule
