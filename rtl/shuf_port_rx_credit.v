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
    input  wire         loss,

    input  wire         row_write,
    input  wire [127:0] row_data,
    input  wire         commit_request,
    input  wire         abort_request,
    input  wire         drop_request,
    input  wire         record_control,
    input  wire         check_start,
    input  wire         check_up,
    input  wire         check_down,
    input  wire [5:0]   check_distance,
    input  wire         later_rows,
    input  wire         later_check,

    output reg  [127:0] rxq_data,
    output reg          rxq_valid,
    output reg          rxq_commit,
    output reg          rxq_abort,
    input  wire         rxq_release,
    input  wire [8:0]   rxq_free,

    output reg  [15:0]  limit_gray,
    output wire         limit_check,
    output reg  [5:0]   ends_written,
    output wire         resync_hold,
    output reg          markers_missing,
    output reg          frame_aborted,
    output reg          marker_inserted,
    output reg          open_at_down
);

    localparam [127:0] END_MARKER = {1'b1, 127'd0};

    localparam [1:0] EVENT_NONE   = 2'd0;
    localparam [1:0] EVENT_WRITE  = 2'd1;
    localparam [1:0] EVENT_COMMIT = 2'd2;
    localparam [1:0] EVENT_ABORT  = 2'd3;

    // ------------------------------------------------------------------------
    // Open frame and queue events
    // ------------------------------------------------------------------------

    reg  [4:0]  open_rows;
    reg  [1:0]  open_ends;
    reg  [8:0]  held;
    reg  [3:0]  owed;
    reg         resync;
    reg  [2:0]  resync_age;
    reg         inject_write;
    reg         inject_status;
    reg         inject_commit;
    reg         skid_valid;
    reg  [1:0]  skid_event;
    reg  [127:0] skid_data;

    wire inject_busy  = skid_valid || inject_write || inject_commit;
    wire quiet        = !row_write && !commit_request && !abort_request && !record_control && !later_rows
                        && !inject_busy;

    // A resynchronisation starts at a start block's marker check
    // (resync_start), and resync_age counts its cycles from 1. The rows that
    // reach row_write in its first three cycles left the decoder's pair stage
    // before it saw the resynchronisation, so they belong to frames that it
    // discards: they are dropped here, and each end marker among them is
    // owed. In the first cycle the abort of a frame that the start block
    // ended takes that frame's rows out of the queue. From the second cycle
    // on, the decoder's commits and aborts concern no row in the queue and
    // only count as aborted frames, as its drops always do.
    wire resync_first   = resync && resync_age == 3'd1;
    wire discard_rows   = resync && resync_age <= 3'd3;
    wire decoder_quiet  = resync && !resync_first;
    wire row_kept       = row_write && !discard_rows;
    wire row_dropped    = row_write && discard_rows;
    wire marker_dropped = row_dropped && row_data[127];

    wire commit_now    = commit_request && !resync;
    wire abort_event   = abort_request && !decoder_quiet;
    wire discard_count = (decoder_quiet && (commit_request || abort_request)) || drop_request;

    // An open frame is dropped when the link goes down, once the decoder and
    // the injected rows are quiet
    wire down_abort = (!link_up || in_reset) && open_rows != 5'd0
                      && !row_write && !commit_request && !abort_request && !drop_request && !inject_busy && !resync;

    wire control_now = commit_now || inject_commit;
    wire abort_now   = abort_event || down_abort;
    wire [1:0] writes_now = {1'b0, inject_write} + {1'b0, row_kept};
    wire [1:0] marks_now  = {1'b0, inject_write} + {1'b0, row_kept && row_data[127]};

    // Markers committed in this cycle
    wire [1:0] ends_step = control_now ? open_ends : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_rows    <= 5'd0;
            open_ends    <= 2'd0;
            ends_written <= 6'd0;
        end else begin
            if (control_now || abort_now) begin
                open_rows <= 5'd0;
                open_ends <= 2'd0;
            end else begin
                open_rows <= open_rows + {3'd0, writes_now};
                open_ends <= open_ends + marks_now;
            end
            ends_written <= ends_written + {4'd0, ends_step};
        end
    end

    // ------------------------------------------------------------------------
    // Marker check
    // ------------------------------------------------------------------------

    // The distance was taken against ends_written one cycle ago; the markers
    // committed since then and in this cycle are taken off here, by picking
    // the matching threshold instead of subtracting. The registered step is
    // applied first, so that the late commit decision only drives the last
    // multiplexer.
    reg  [1:0]  ends_step_last;
    reg  [6:0]  at_least;
    reg  [3:0]  after_last;
    integer     level;

    always @(*) begin
        for (level = 0; level < 7; level = level + 1)
            at_least[level] = !check_distance[5] && check_distance >= level[5:0];
        for (level = 0; level < 4; level = level + 1)
            after_last[level] = at_least[{1'b0, ends_step_last} + level[2:0] + 3'd1];
    end

    wire missing_one = ends_step == 2'd0 ? after_last[0] : ends_step == 2'd1 ? after_last[1] : after_last[2];
    wire missing_two = ends_step == 2'd0 ? after_last[1] : ends_step == 2'd1 ? after_last[2] : after_last[3];

    wire held_full     = held == 9'd256;
    wire start_check   = check_start && link_up && !resync;
    wire status_check  = check_up && link_up && !record_control && !resync;
    wire down_check    = check_down && !link_up && !in_reset;
    wire check         = start_check || status_check || down_check;
    wire start_free    = !inject_busy && !record_control;
    wire status_free   = quiet && !later_check && !held_full;
    wire insert_start  = start_check && missing_one && !missing_two && start_free;
    wire insert_status = (status_check || down_check) && missing_one && status_free;
    wire resync_start  = start_check && missing_one && !insert_start;
    wire can_insert    = (start_check && start_free) || ((status_check || down_check) && status_free);
    wire still_missing = missing_two || (missing_one && !can_insert);

    // The count for a resynchronisation is taken from registers in its first
    // cycle. Its markers are written and committed one every two cycles, each as a
    // frame of one row, while the queue has room; the decoder's events only
    // count by then, so nothing else goes to the queue. The next insert may
    // start in the cycle of the last one's commit.
    reg  [5:0]  distance_last;
    reg  [2:0]  committed_last;
    wire        skid_load;
    wire [5:0]  missing       = distance_last - {3'd0, committed_last};
    wire [3:0]  missing_count = missing[5] ? 4'd0 : missing[4] ? 4'd15 : missing[3:0];
    wire [3:0]  owed_now      = resync_first ? missing_count : owed;
    wire        insert_room   = !held_full && !inject_write && !skid_valid;
    wire        insert_resync = resync && owed_now != 4'd0 && insert_room && (decoder_quiet || !skid_load);
    wire [4:0]  owed_sum      = {1'b0, owed_now} - {4'd0, insert_resync} + {4'd0, marker_dropped};
    wire [3:0]  owed_next     = owed_sum[4] ? 4'd15 : owed_sum[3:0];
    wire        insert        = insert_start || insert_status || insert_resync;

    // The decoder's waiting start block may go once the last marker's
    // insert has started and no discarded row is left to add one. Its marker
    // check comes three cycles later, after that marker's commit, and the
    // resynchronisation ends by then. From the third cycle on the decoder's
    // events only count, so this is owed_next == 0 taken from registers
    // alone, which keeps the decoder's stripe take short.
    assign resync_hold = resync && !(resync_age >= 3'd3 && !marker_dropped
                                     && (owed == 4'd0 || (owed == 4'd1 && insert_room)));

    always @(posedge clk) begin
        if (!rst_n) begin
            ends_step_last  <= 2'd0;
            inject_write    <= 1'b0;
            inject_status   <= 1'b0;
            inject_commit   <= 1'b0;
            resync          <= 1'b0;
            resync_age      <= 3'd0;
            owed            <= 4'd0;
            markers_missing <= 1'b1;
        end else begin
            ends_step_last <= ends_step;
            inject_write   <= insert;
            inject_status  <= insert_status || insert_resync;
            inject_commit  <= inject_write && inject_status;

            // Resynchronisation: it lasts at least five cycles, so that the
            // decoder's records of the discarded frames have left, and ends
            // once every owed marker's insert has started
            distance_last  <= check_distance;
            committed_last <= {1'b0, ends_step_last} + {1'b0, ends_step};
            if (!link_up) begin
                resync     <= 1'b0;
                resync_age <= 3'd0;
                owed       <= 4'd0;
            end else if (resync_start) begin
                resync     <= 1'b1;
                resync_age <= 3'd1;
            end else if (resync) begin
                owed <= owed_next;
                if (resync_age != 3'd7)
                    resync_age <= resync_age + 3'd1;
                if (resync_age >= 3'd5 && owed_next == 4'd0)
                    resync <= 1'b0;
            end
            if (link_up)
                markers_missing <= 1'b1;
            else if (down_check)
                markers_missing <= still_missing;
        end
    end

    // ------------------------------------------------------------------------
    // Queue outputs
    // ------------------------------------------------------------------------

    // An injected event goes ahead of the decoder's event of the same cycle,
    // which waits in the skid register until the decoder leaves a gap
    reg  [1:0]   event_kind;
    reg  [1:0]   out_kind;
    reg  [127:0] out_data;

    always @(*) begin
        if (row_kept)
            event_kind = EVENT_WRITE;
        else if (commit_now)
            event_kind = EVENT_COMMIT;
        else if (abort_now)
            event_kind = EVENT_ABORT;
        else
            event_kind = EVENT_NONE;

        if (skid_valid) begin
            out_kind = skid_event;
            out_data = skid_data;
        end else if (inject_write) begin
            out_kind = EVENT_WRITE;
            out_data = END_MARKER;
        end else if (inject_commit) begin
            out_kind = EVENT_COMMIT;
            out_data = row_data;
        end else begin
            out_kind = event_kind;
            out_data = row_data;
        end
    end

    assign skid_load = (skid_valid || inject_write || inject_commit) && event_kind != EVENT_NONE;

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_event <= EVENT_NONE;
        end else begin
            skid_valid <= skid_load;
            skid_event <= event_kind;
        end
    end

    always @(posedge clk) begin
        if (skid_load)
            skid_data <= row_data;
        rxq_data <= out_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rxq_valid       <= 1'b0;
            rxq_commit      <= 1'b0;
            rxq_abort       <= 1'b0;
            frame_aborted   <= 1'b0;
            marker_inserted <= 1'b0;
            open_at_down    <= 1'b0;
        end else begin
            rxq_valid       <= out_kind == EVENT_WRITE;
            rxq_commit      <= out_kind == EVENT_COMMIT;
            rxq_abort       <= out_kind == EVENT_ABORT;
            frame_aborted   <= abort_now || discard_count;
            marker_inserted <= insert;
            open_at_down    <= down_abort;
        end
    end

    // ------------------------------------------------------------------------
    // Held rows and the credit freeze
    // ------------------------------------------------------------------------

    // After a loss the limit stands still until a marker check has found
    // every marker of the peer written, because an inserted marker needs a
    // row that the peer has not been given. Lost and discarded rows leave at
    // least one free row for each marker that they carried.
    reg        release_delayed;
    reg  [4:0] drop_rows;
    reg        frozen;
    reg  [1:0] accept_last;

    wire loss_earlier = abort_now && open_rows != 5'd0;

    // A row counts in held from decoder stage 1 and reaches row_write two
    // cycles later. A receive reset clears the decoder's records in between,
    // so a row accepted two cycles ago and not written now is taken off held.
    wire stranded = accept_last[1] && !row_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            held            <= 9'd0;
            drop_rows       <= 5'd0;
            release_delayed <= 1'b0;
            frozen          <= 1'b0;
            accept_last     <= 2'b00;
        end else begin
            drop_rows       <= abort_now ? open_rows : 5'd0;
            release_delayed <= rxq_release;
            accept_last     <= {accept_last[0], row_accept};
            held            <= held + {8'd0, row_accept} + {8'd0, inject_write}
                               - {8'd0, release_delayed} - {4'd0, drop_rows} - {8'd0, stranded}
                               - {8'd0, row_dropped};
            if (check)
                frozen <= still_missing || loss;
            else
                frozen <= frozen || loss_earlier || loss || row_dropped;
        end
    end

    // ------------------------------------------------------------------------
    // Advertised limit
    // ------------------------------------------------------------------------

    // The limit restarts at 0 when the link goes down. The jump is delayed
    // until the transmit side has seen the link down and holds its copy of
    // the Gray count in reset, because a jump is not a single Gray step. The
    // Gray register follows the limit one cycle later.
    reg  [15:0] accounted_delayed;
    reg  [9:0]  room;
    reg  [15:0] target;
    reg  [15:0] limit;
    reg  [1:0]  settle;
    reg         link_up_last;
    reg  [3:0]  down_wait;

    // settle stays loaded while the link is down. The target reaches the new
    // session's accounted three cycles after the restart, and a step toward
    // the old session's target could promise a row that has no room.
    wire        credit_event   = frozen || loss || abort_now || insert || link_restart || !link_up;
    wire        step           = link_up && settle == 2'd0 && target != limit;
    wire [15:0] limit_distance = target - limit;
    wire        going_down     = link_up_last && !link_up;
    wire        jump           = down_wait == 4'd1;
    wire [15:0] limit_next     = jump ? 16'd0 : step ? limit + 16'd1 : limit;

    assign limit_check = link_up || down_wait != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            accounted_delayed <= 16'd0;
            room              <= 10'd0;
            target            <= 16'd0;
            limit             <= 16'd0;
            limit_gray        <= 16'd0;
            settle            <= 2'd3;
            link_up_last      <= 1'b0;
            down_wait         <= 4'd0;
        end else begin
            accounted_delayed <= accounted;
            room              <= 10'd256 - {1'b0, held};
            target            <= accounted_delayed + {6'd0, room};
            limit             <= limit_next;
            limit_gray        <= limit ^ (limit >> 1);
            link_up_last      <= link_up;
            if (credit_event)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
            if (going_down)
                down_wait <= 4'd8;
            else if (down_wait != 4'd0)
                down_wait <= down_wait - 4'd1;
        end
    end

    // Checks
    // The buffer's own count may exceed held only by a discarded frame that it
    // has not yet dropped and by the lag of rxq_free
    wire [9:0] buffer_rows = 10'd256 - {1'b0, rxq_free};

    // While up, the rows that the limit still allows the peer fit in the
    // buffer's room. In the first cycle of a session accounted still holds
    // the old session's count.
    wire [15:0] credit_ahead = limit - accounted;
    wire [15:0] credit_room  = 16'd256 - {7'd0, held};
    wire        overpromise  = link_up && !link_restart && !credit_ahead[15] && credit_ahead > credit_room;

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // A receive reset clears the decoder, and with it accounted, two cycles
    // before in_reset rises and the link goes down. Stranded rows and an
    // excess of the limit are therefore judged against in_reset a little
    // later. Only assertions read these registers.
    reg       stranded_last = 1'b0;
    reg [1:0] overpromise_last = 2'b00;

    always @(posedge clk) begin
        stranded_last    <= rst_n && stranded;
        overpromise_last <= {overpromise_last[0], rst_n && overpromise};
    end

    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            assert (buffer_rows <= {1'b0, held} + 10'd24);
            assert (!(row_accept && held == 9'd256));
            assert (!(inject_write && held == 9'd256));
            assert (!(release_delayed && held == 9'd0));
            assert (!(stranded_last && !in_reset));
            assert (!(row_write && !accept_last[1]));
            assert (!(row_write && (commit_request || abort_request)));
            assert (!(inject_write && (control_now || abort_now)));
            assert (!(resync && row_kept));
            assert (!(resync && resync_age >= 3'd3 && (resync_hold != (owed_next != 4'd0))));
            assert (!(resync_first && commit_request));
            assert (!(resync && !resync_first && open_rows != 5'd0 && !inject_commit));
            assert (!(inject_commit && event_kind != EVENT_NONE));
            assert (!(skid_valid && (inject_write || inject_commit) && event_kind != EVENT_NONE));
            assert (open_rows <= 5'd17);
            assert (!(link_restart && limit != 16'd0));
            assert (!(step && limit_distance[15]));
            assert (!(overpromise_last[1] && !in_reset));
        end
    end

endmodule
