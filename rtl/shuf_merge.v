// ----------------------------------------------------------------------------
// shuf_merge.v  Nine-way merge arbiter and end-of-stream barrier
// ----------------------------------------------------------------------------
module shuf_merge (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [80:0]   source_added,
    input  wire [7:0]    write_busy,
    input  wire [1151:0] source_data,
    input  wire          final_busy,
    input  wire          sweep_busy,
    input  wire          room_granted,
    input  wire          room_idle,
    input  wire          output_end_room,
    input  wire          output_idle,
    output wire [8:0]    grant,
    output wire          granted,
    output wire [8:0]    consume,
    output wire [8:0]    rewind,
    output wire          row_valid,
    output wire [126:0]  row_data,
    output reg  [1:0]    row_bank,
    output reg  [3:0]    row_read,
    output wire [2:0]    row_tag,
    output wire          sweep_start,
    output wire          end_push
);

    localparam LOCAL = 8;

    reg [8:0]   count [0:8];
    reg [8:0]   nonzero;
    reg [8:0]   blocked;
    reg [7:0]   rotate_mask;
    reg [8:0]   end_seen;
    reg [8:0]   open;
    reg         ending;
    reg [8:0]   marker_late;
    reg [80:0]  added_late;
    reg         g0_granted;
    reg [8:0]   g0_source;
    reg [8:0]   g1_source;
    reg [8:0]   g2_source;
    reg         g2_valid;
    reg [127:0] g2_data;
    reg [2:0]   stamp;
    reg [2:0]   g0_tag;
    reg [2:0]   g1_tag;
    reg [2:0]   g2_tag;

    integer i_below;
    integer i_pick;

    // Checks wait until rst_n has been low for 8 cycles. A random start can
    // hold fewer in the reset pipeline, and every reset lasts at least 16.
    // Only assertions read this count.
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        if (!rst_n && !reset_cycles[3])
            reset_cycles <= reset_cycles + 4'd1;
    end

    // End marker at the merge register
    // Rows of the same source granted behind the marker are dropped: those in
    // G0 and G1 at once, and a row granted in the marker's own cycle one cycle
    // later, when the buffer rewinds its read pointer. The marker is kept out
    // of the requests, because the grant has no time for it.
    wire       g2_marker = g2_valid & g2_data[127];
    wire [8:0] marker    = {9{g2_marker}} & g2_source;

    always @(posedge clk) begin
        if (!rst_n)
            marker_late <= 9'd0;
        else
            marker_late <= marker;
    end

    // Requests
    // The output queues give their room for both outcomes of the previous
    // grant, which only this side knows in time.
    wire [8:0] request     = nonzero & ~blocked & open & ~{1'b0, write_busy};
    wire       output_room = g0_granted ? room_granted : room_idle;
    wire       enable      = output_room & ~sweep_busy & ~ending;

    // Local input first, then round robin over the links
    // Both round-robin outcomes are formed side by side and selected last.
    // The first request above the previous winner wins, otherwise the first
    // request overall.
    wire       local_grant  = enable & request[LOCAL];
    wire       link_enable  = enable & ~request[LOCAL];
    wire [7:0] link_request = request[7:0];
    wire [7:0] masked       = link_request & rotate_mask;
    wire       wrap         = ~(|masked);
    reg  [7:0] masked_below;
    reg  [7:0] request_below;

    always @(*) begin
        for (i_below = 0; i_below < 8; i_below = i_below + 1) begin
            masked_below[i_below]  = |(masked & ((8'd1 << i_below) - 8'd1));
            request_below[i_below] = |(link_request & ((8'd1 << i_below) - 8'd1));
        end
    end

    wire [7:0] first_masked  = masked & ~masked_below;
    wire [7:0] first_request = link_request & ~request_below;
    wire [7:0] link_grant    = {8{link_enable}} & (wrap ? first_request : first_masked);
    wire       link_granted  = link_enable & (|link_request);

    assign grant = {local_grant, link_grant};

    always @(posedge clk) begin
        if (!rst_n)
            rotate_mask <= 8'd0;
        else if (link_granted)
            rotate_mask <= wrap ? request_below : masked_below;
    end

    // Committed rows not yet granted
    // The added rows are registered here first, so the counts sit beside the
    // arbiter and not beside their buffers, which stand up to 250 um away. A
    // commit therefore reaches the arbiter one cycle later. Each count takes
    // its grant one cycle late, from the G0 register, so the count and its
    // flag never wait for the arbitration. A source granted with its last row
    // is held off for the next cycle by a flag that stays beside the arbiter,
    // which keeps the one-cycle loop from grant to request short.
    always @(posedge clk) begin
        if (!rst_n)
            added_late <= 81'd0;
        else
            added_late <= source_added;
    end

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_count
            wire [8:0] left  = count[i] - {8'd0, g0_source[i]};
            wire [8:0] sum   = left + added_late[9*i +: 9];
            wire       last  = (sum == 9'd1);

            always @(posedge clk) begin
                if (!rst_n) begin
                    count[i]   <= 9'd0;
                    nonzero[i] <= 1'b0;
                    blocked[i] <= 1'b0;
                end else begin
                    count[i]   <= sum;
                    nonzero[i] <= (sum != 9'd0);
                    blocked[i] <= grant[i] & last;
                end
            end

            always @(posedge clk) begin
                if (rst_n && reset_cycles[3]) begin
                    if (grant[i])
                        assert (count[i] != {8'd0, g0_source[i]});
                    assert (blocked[i] == (g0_source[i] && (count[i] == 9'd1)));
                end
            end
        end
    endgenerate

    // G0 to G2
    reg [127:0] picked;

    always @(*) begin
        picked = 128'd0;
        for (i_pick = 0; i_pick < 9; i_pick = i_pick + 1) begin
            if (g1_source[i_pick])
                picked = picked | source_data[128*i_pick +: 128];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            g0_granted <= 1'b0;
            g0_source  <= 9'd0;
            g1_source  <= 9'd0;
            g2_source  <= 9'd0;
            g2_valid   <= 1'b0;
        end else begin
            g0_granted <= |grant;
            g0_source  <= grant;
            g1_source  <= g0_source & ~marker & ~marker_late;
            g2_source  <= g1_source & ~marker;
            g2_valid   <= |(g1_source & ~marker);
        end
    end

    // Final-set bank of the row, registered with it so that the bank's
    // write decision in the next cycle starts from a flop
    wire [9:0] picked_fidx;

    shuf_hash u_hash (
        .key   (picked[119:0]),
        .route (),
        .lidx  (),
        .fidx  (picked_fidx)
    );

    always @(posedge clk) begin
        if (|g1_source) begin
            g2_data  <= picked;
            row_bank <= picked_fidx[9:8];
        end
    end

    // The bank read of the row at G2, one flag a bank, registered here so
    // that each bank's drain decision starts from a flop of its own and not
    // from the valid, marker and bank bits of the row.
    always @(posedge clk) begin
        if (!rst_n)
            row_read <= 4'd0;
        else
            row_read <= {4{|(g1_source & ~marker) & ~picked[127]}} & (4'b0001 << picked_fidx[9:8]);
    end

    assign granted   = g0_granted;
    assign consume   = g2_source;
    assign rewind    = marker_late;
    assign row_valid = g2_valid & ~g2_data[127];
    assign row_data  = g2_data[126:0];

    // End-of-stream barrier
    // A source whose marker has reached the merge register waits until all
    // nine markers are in, every row is decided, both tlast beats are sent
    // and the final set has been swept.
    wire pipe_empty = ~(|g0_source) & ~(|g1_source) & ~g2_valid & ~final_busy;

    assign end_push    = ~ending & (&end_seen) & pipe_empty & output_end_room;
    assign sweep_start = end_push;

    always @(posedge clk) begin
        if (!rst_n) begin
            end_seen <= 9'd0;
            ending   <= 1'b0;
        end else if (end_push) begin
            ending <= 1'b1;
        end else if (ending & ~sweep_busy & output_idle) begin
            ending   <= 1'b0;
            end_seen <= 9'd0;
        end else begin
            end_seen <= end_seen | marker;
        end
    end

    // A source may request while its marker has not come: the complement of
    // end_seen in flops of its own, which read only the requests and so stay
    // beside the arbiter, while end_seen serves the barrier.
    always @(posedge clk) begin
        if (!rst_n)
            open <= 9'h1FF;
        else if (end_push)
            open <= open;
        else if (ending & ~sweep_busy & output_idle)
            open <= 9'h1FF;
        else
            open <= open & ~marker;
    end

    // Grant stamps, for the latency check in the final set
    always @(posedge clk) begin
        if (!rst_n)
            stamp <= 3'd0;
        else
            stamp <= stamp + 3'd1;
        g0_tag <= stamp;
        g1_tag <= g0_tag;
        g2_tag <= g1_tag;
    end

    assign row_tag = g2_tag;

    // Protocol checks
    always @(posedge clk) begin
        if (rst_n && reset_cycles[3]) begin
            assert (!(|(grant & end_seen)));
            assert (open == ~end_seen);
            assert (row_read == ({4{row_valid}} & (4'b0001 << row_bank)));
            assert (!(|(grant & marker_late)));
            assert (!(ending && (|grant)));
        end
    end

endmodule
