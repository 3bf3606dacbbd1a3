// ----------------------------------------------------------------------------
// shuf_ingress.v  Row input, admission, end of stream, row pipeline
// ----------------------------------------------------------------------------
module shuf_ingress #(
    parameter LOCAL_DEPTH = 16,
    parameter LOCAL_ROOM  = 9
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] s_row_tdata,
    input  wire         s_row_tvalid,
    output reg          s_row_tready,
    input  wire         s_row_tlast,

    input  wire [127:0] bounds,
    input  wire [35:0]  destinations,

    input  wire [7:0]   buffer_room,
    input  wire         local_release,

    output wire         local_valid,
    output wire [127:0] local_data,
    output wire [7:0]   buffer_write,
    output wire [127:0] west_data,
    output wire [127:0] east_data,

    output wire         row_counted
);

    // ------------------------------------------------------------------------
    // Cycle 0: input register
    // ------------------------------------------------------------------------
    wire accept = s_row_tvalid & s_row_tready;
    wire nokey  = s_row_tdata[127];

    reg         in_valid;
    reg         in_marker;
    reg [127:0] in_row;
    reg         marker_pending;

    // A tlast beat with a key is followed by its end marker in the next cycle.
    // A tlast beat without a key becomes the marker itself, and a beat without
    // a key or tlast is dropped here.
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid       <= 1'b0;
            in_marker      <= 1'b0;
            marker_pending <= 1'b0;
        end else if (accept) begin
            in_valid       <= ~nokey | s_row_tlast;
            in_marker      <= nokey & s_row_tlast;
            marker_pending <= ~nokey & s_row_tlast;
        end else begin
            in_valid       <= marker_pending;
            in_marker      <= marker_pending;
            marker_pending <= 1'b0;
        end
        if (accept)
            in_row <= s_row_tdata;
    end

    assign row_counted = in_valid & ~in_marker;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    // The local queue's free rows are counted here from the pushes and the
    // releases. LOCAL_ROOM covers every row that can still reach the queue
    // after the count is read, the end marker of a tlast beat included.
    reg       release_seen;
    reg [4:0] local_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_seen <= 1'b0;
            local_free   <= LOCAL_DEPTH;
        end else begin
            release_seen <= local_release;
            local_free   <= local_free - {4'd0, local_valid} + {4'd0, release_seen};
        end
    end

    wire admit = (&buffer_room) & (local_free >= LOCAL_ROOM);

    // Input held from a tlast beat to the end of the sweep that follows it,
    // and from reset to the end of the first sweep.
    wire sweep_last;
    reg  input_hold;

    wire hold_next = (input_hold | (accept & s_row_tlast)) & ~sweep_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_hold   <= 1'b1;
            s_row_tready <= 1'b0;
        end else begin
            input_hold   <= hold_next;
            s_row_tready <= ~hold_next & admit;
        end
    end

    // ------------------------------------------------------------------------
    // Cycles 1 to 4: local set
    // ------------------------------------------------------------------------
    wire [15:0]  route;
    wire         row_valid;
    wire         row_marker;
    wire [127:0] row_data;
    wire [127:0] decided_row;
    wire         repeat_found;

    shuf_local_set u_local_set (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_marker    (in_marker),
        .in_row       (in_row),
        .route        (route),
        .row_valid    (row_valid),
        .row_marker   (row_marker),
        .row_data     (row_data),
        .decided_row  (decided_row[126:0]),
        .repeat_found (repeat_found),
        .sweep_last   (sweep_last)
    );

    // ------------------------------------------------------------------------
    // Cycles 3 to 7: router
    // ------------------------------------------------------------------------
    shuf_router u_router (
        .clk          (clk),
        .rst_n        (rst_n),
        .bounds       (bounds),
        .destinations (destinations),
        .route        (route),
        .row_valid    (row_valid),
        .row_marker   (row_marker),
        .row_data     (row_data),
        .repeat_found (repeat_found),
        .decided_row  (decided_row),
        .local_valid  (local_valid),
        .local_data   (local_data),
        .buffer_write (buffer_write),
        .west_data    (west_data),
        .east_data    (east_data)
    );

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // local queue never overfilled
    always @(posedge clk) begin
        if (rst_n && reset_cycles[3])
            assert (local_free <= LOCAL_DEPTH);
        if (rst_n && reset_cycles[3] && local_valid)
            assert (local_free != 5'd0);
    end

endmodule
