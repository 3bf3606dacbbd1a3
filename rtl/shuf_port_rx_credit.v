// ----------------------------------------------------------------------------
// shuf_port_rx_credit.v  Receive queue writes, credit limit, end markers
// ----------------------------------------------------------------------------
module shuf_port_rx_credit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_up,
    input  wire         link_restart,
    input  wire         in_reset,

    input  wire [15:0]  accounted,
    input  wire         row_accept,
    input  wire         lost_set,
    input  wire         row_write,
    input  wire [127:0] row_data,
    input  wire         commit_request,
    input  wire         abort_request,
    input  wire         insert_request,
    input  wire [7:0]   insert_ends,
    input  wire         next_row,
    input  wire         next_control,
    input  wire         later_row,

    output reg  [127:0] rxq_data,
    output reg          rxq_valid,
    output reg          rxq_commit,
    output reg          rxq_abort,
    input  wire         rxq_release,
    input  wire [8:0]   rxq_free,

    output reg  [15:0]  limit_gray,
    output reg          frame_aborted,
    output reg          marker_inserted,
    output reg          open_at_down
);

    localparam [127:0] END_MARKER = {1'b1, 127'd0};

    // ------------------------------------------------------------------------
    // Queue writes
    // ------------------------------------------------------------------------

    reg  [4:0]  open_rows;
    reg         open_marker;
    reg  [7:0]  ends_written;
    reg         insert_pending;
    reg         reserve;
    reg  [8:0]  held;
    reg  [4:0]  drop_rows;

    wire [7:0]  ends_distance = insert_ends - ends_written;
    wire        ends_ahead    = ends_distance != 8'd0 && !ends_distance[7];

    // An inserted marker needs a free write slot now and a free commit slot
    // in the next cycle, otherwise a later status block inserts it
    wire insert = insert_request && link_up && (reserve || drop_rows != 5'd0) && ends_ahead
                  && !next_row && !next_control && !later_row && !insert_pending;

    wire down_abort = (!link_up || in_reset) && open_rows != 5'd0
                      && !row_write && !commit_request && !abort_request && !insert_pending;

    wire write_now  = row_write || insert;
    wire commit_now = commit_request || insert_pending;
    wire abort_now  = abort_request || down_abort;

    always @(posedge clk) begin
        if (write_now)
            rxq_data <= insert ? END_MARKER : row_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rxq_valid       <= 1'b0;
            rxq_commit      <= 1'b0;
            rxq_abort       <= 1'b0;
            insert_pending  <= 1'b0;
            open_rows       <= 5'd0;
            open_marker     <= 1'b0;
            ends_written    <= 8'd0;
            frame_aborted   <= 1'b0;
            marker_inserted <= 1'b0;
            open_at_down    <= 1'b0;
        end else begin
            rxq_valid       <= write_now;
            rxq_commit      <= commit_now;
            rxq_abort       <= abort_now;
            insert_pending  <= insert;
            frame_aborted   <= abort_now;
            marker_inserted <= insert;
            open_at_down    <= down_abort;
            if (commit_now || abort_now) begin
                open_rows   <= 5'd0;
                open_marker <= 1'b0;
            end else if (write_now) begin
                open_rows   <= open_rows + 5'd1;
                open_marker <= insert || row_data[127];
            end
            if (commit_now && open_marker)
                ends_written <= ends_written + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Held rows and the withheld credit of a lost frame
    // ------------------------------------------------------------------------

    // A lost or discarded frame may have carried an end marker that a later
    // status block inserts, so one of its credits is withheld until then.
    // Drops, releases and the inserted row reach the count one cycle late,
    // which only lowers the limit for that cycle. The inserted row and the
    // credit it takes move together. A status block that finds no marker
    // missing clears the withheld credit in its own cycle, so that a loss
    // found at the same time by a later block keeps it.
    reg        release_delayed;
    wire       status_clear = insert_request && !ends_ahead;

    always @(posedge clk) begin
        if (!rst_n) begin
            held            <= 9'd0;
            reserve         <= 1'b0;
            drop_rows       <= 5'd0;
            release_delayed <= 1'b0;
        end else begin
            drop_rows       <= abort_now ? open_rows : 5'd0;
            release_delayed <= rxq_release;
            if (link_restart)
                held <= 9'd256 - rxq_free;
            else
                held <= held + {8'd0, row_accept} + {8'd0, insert_pending} - {8'd0, release_delayed} - {4'd0, drop_rows};
            if (link_restart)
                reserve <= 1'b0;
            else if (lost_set || drop_rows != 5'd0)
                reserve <= 1'b1;
            else if (insert_pending || status_clear)
                reserve <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Advertised limit
    // ------------------------------------------------------------------------

    reg  [15:0] accounted_delayed;
    reg  [9:0]  room;
    reg  [15:0] target;
    reg  [15:0] limit;
    reg  [1:0]  settle;

    // Within a session the target never falls and the limit never passes it,
    // so an inequality is enough to step
    wire        step = link_up && settle == 2'd0 && target != limit;
    wire [15:0] limit_distance = target - limit;
    reg  [15:0] limit_next;

    always @(*) begin
        if (link_restart || !link_up)
            limit_next = {7'd0, rxq_free};
        else if (step)
            limit_next = limit + 16'd1;
        else
            limit_next = limit;
    end

    // The target takes two stages, so stepping waits until it has settled
    always @(posedge clk) begin
        if (!rst_n) begin
            accounted_delayed <= 16'd0;
            room              <= 10'd0;
            target            <= 16'd0;
            limit             <= 16'd0;
            limit_gray        <= 16'd0;
            settle            <= 2'd3;
        end else begin
            accounted_delayed <= accounted;
            room              <= 10'd256 - {1'b0, held} - {9'd0, reserve};
            target            <= accounted_delayed + {{6{room[9]}}, room};
            limit             <= limit_next;
            limit_gray        <= limit_next ^ (limit_next >> 1);
            if (link_restart)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
        end
    end

    // Checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(row_accept && held == 9'd256));
            assert (!(insert_pending && held == 9'd256));
            assert (!(release_delayed && held == 9'd0));
            assert (!(write_now && (commit_now || abort_now)));
            assert (open_rows <= 5'd16);
            assert (!(link_up && settle == 2'd0 && limit_distance[15]));
        end
    end

endmodule
