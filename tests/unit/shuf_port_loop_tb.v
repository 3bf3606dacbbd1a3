// ----------------------------------------------------------------------------
// shuf_port_loop_tb.v  Partition link test: lane clocks, skew, resets, faults
// ----------------------------------------------------------------------------
`timescale 1ps/1fs
module shuf_port_loop_tb #(
    parameter TWO_ENDS = 0
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The transmit clocks are the slowest, 100 ppm below nominal, and each
    // lane clock has its own offset and phase, so every lane needs rx_valid
    // gaps of its own. rx_clk recovers the device's lanes; far_rx_clk and
    // the far_rx lanes carry the far end's blocks back to the device. Half
    // periods are in ps.
    localparam real NOMINAL_HALF = 602.25;

    reg core_clk = 1'b0;
    reg tx_clk   = 1'b0;
    reg far_tx_clk = 1'b0;
    reg [3:0] rx_clk = 4'b0000;
    reg [3:0] far_rx_clk = 4'b0000;

    real rx_half [0:7];

    initial begin
        rx_half[0] = NOMINAL_HALF * (1.0 - 100.0e-6);
        rx_half[1] = NOMINAL_HALF * (1.0 + 40.0e-6);
        rx_half[2] = NOMINAL_HALF * (1.0 - 35.0e-6);
        rx_half[3] = NOMINAL_HALF * (1.0 + 95.0e-6);
        rx_half[4] = NOMINAL_HALF * (1.0 + 20.0e-6);
        rx_half[5] = NOMINAL_HALF * (1.0 - 98.0e-6);
        rx_half[6] = NOMINAL_HALF * (1.0 + 99.0e-6);
        rx_half[7] = NOMINAL_HALF * (1.0 - 5.0e-6);
    end

    always #500 core_clk = ~core_clk;
    always #(NOMINAL_HALF * (1.0 + 100.0e-6)) tx_clk = ~tx_clk;
    always #(NOMINAL_HALF * (1.0 + 100.0e-6) + 0.003) far_tx_clk = ~far_tx_clk;

    genvar clock_lane;
    generate
        for (clock_lane = 0; clock_lane < 4; clock_lane = clock_lane + 1) begin : g_clock
            initial begin
                #(137.0 * clock_lane + 11.0);
                forever #(rx_half[clock_lane]) rx_clk[clock_lane] = ~rx_clk[clock_lane];
            end
            initial begin
                #(211.0 * clock_lane + 37.0);
                forever #(rx_half[clock_lane + 4]) far_rx_clk[clock_lane] = ~far_rx_clk[clock_lane];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    // The device sends rows. In the loopback its own receive side takes
    // them; with TWO_ENDS a second partition, the far end, takes them and
    // sends only its link blocks back.
    reg          core_rst_n = 1'b0;
    reg          tx_rst_n = 1'b0;
    reg          rx_rst_n = 1'b0;
    reg          far_tx_rst_n = 1'b0;
    reg          far_rx_rst_n = 1'b0;
    reg          cfg_link_enable = 1'b0;
    reg          far_link_enable = 1'b0;
    reg          cfg_error_clear = 1'b0;
    reg  [127:0] txq_data = 128'd0;
    reg          txq_valid = 1'b0;
    wire         txq_ready;
    wire [127:0] near_rxq_data;
    wire         near_rxq_valid;
    wire         near_rxq_commit;
    wire         near_rxq_abort;
    wire [127:0] rxq_data;
    wire         rxq_valid;
    wire         rxq_commit;
    wire         rxq_abort;
    reg          rxq_release = 1'b0;
    reg  [8:0]   rxq_free = 9'd256;
    wire         near_link_up;
    wire         near_error;
    wire         stat_aligned;
    wire         stat_crc_error;
    wire         stat_link_up;
    wire         stat_error;
    wire [127:0] tx_data;
    wire [127:0] rx_data;
    wire [3:0]   rx_valid;
    wire [127:0] far_tx_data;
    wire [127:0] far_rx_data;
    wire [3:0]   far_rx_valid;
    wire [5:0]   scan_out;
    wire         inserted_pulse;

    shuf_port #(
        .DESKEW_DEPTH (16)
    ) dut (
        .rx_clk0         (TWO_ENDS ? far_rx_clk[0] : rx_clk[0]),
        .rx_clk1         (TWO_ENDS ? far_rx_clk[1] : rx_clk[1]),
        .rx_clk2         (TWO_ENDS ? far_rx_clk[2] : rx_clk[2]),
        .rx_clk3         (TWO_ENDS ? far_rx_clk[3] : rx_clk[3]),
        .rx_data0        (TWO_ENDS ? far_rx_data[31:0] : rx_data[31:0]),
        .rx_data1        (TWO_ENDS ? far_rx_data[63:32] : rx_data[63:32]),
        .rx_data2        (TWO_ENDS ? far_rx_data[95:64] : rx_data[95:64]),
        .rx_data3        (TWO_ENDS ? far_rx_data[127:96] : rx_data[127:96]),
        .rx_valid0       (TWO_ENDS ? far_rx_valid[0] : rx_valid[0]),
        .rx_valid1       (TWO_ENDS ? far_rx_valid[1] : rx_valid[1]),
        .rx_valid2       (TWO_ENDS ? far_rx_valid[2] : rx_valid[2]),
        .rx_valid3       (TWO_ENDS ? far_rx_valid[3] : rx_valid[3]),
        .tx_clk          (tx_clk),
        .tx_data0        (tx_data[31:0]),
        .tx_data1        (tx_data[63:32]),
        .tx_data2        (tx_data[95:64]),
        .tx_data3        (tx_data[127:96]),
        .rx_rst_n        (rx_rst_n),
        .tx_rst_n        (tx_rst_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .txq_data        (txq_data),
        .txq_valid       (txq_valid),
        .txq_ready       (txq_ready),
        .rxq_data        (near_rxq_data),
        .rxq_valid       (near_rxq_valid),
        .rxq_commit      (near_rxq_commit),
        .rxq_abort       (near_rxq_abort),
        .rxq_release     (TWO_ENDS ? 1'b0 : rxq_release),
        .rxq_free        (TWO_ENDS ? 9'd256 : rxq_free),
        .cfg_link_enable (cfg_link_enable),
        .cfg_error_clear (cfg_error_clear),
        .stat_link_up    (near_link_up),
        .stat_aligned    (stat_aligned),
        .stat_error      (near_error),
        .stat_crc_error  (stat_crc_error),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (6'd0),
        .scan_out        (scan_out)
    );

    generate
        if (TWO_ENDS) begin : g_far
            wire        far_link_up;
            wire        far_error;
            wire        far_aligned;
            wire        far_crc_error;
            wire        far_ready;
            wire [5:0]  far_scan_out;

            shuf_port #(
                .DESKEW_DEPTH (16)
            ) far (
                .rx_clk0         (rx_clk[0]),
                .rx_clk1         (rx_clk[1]),
                .rx_clk2         (rx_clk[2]),
                .rx_clk3         (rx_clk[3]),
                .rx_data0        (rx_data[31:0]),
                .rx_data1        (rx_data[63:32]),
                .rx_data2        (rx_data[95:64]),
                .rx_data3        (rx_data[127:96]),
                .rx_valid0       (rx_valid[0]),
                .rx_valid1       (rx_valid[1]),
                .rx_valid2       (rx_valid[2]),
                .rx_valid3       (rx_valid[3]),
                .tx_clk          (far_tx_clk),
                .tx_data0        (far_tx_data[31:0]),
                .tx_data1        (far_tx_data[63:32]),
                .tx_data2        (far_tx_data[95:64]),
                .tx_data3        (far_tx_data[127:96]),
                .rx_rst_n        (far_rx_rst_n),
                .tx_rst_n        (far_tx_rst_n),
                .core_clk        (core_clk),
                .core_rst_n      (core_rst_n),
                .txq_data        (128'd0),
                .txq_valid       (1'b0),
                .txq_ready       (far_ready),
                .rxq_data        (rxq_data),
                .rxq_valid       (rxq_valid),
                .rxq_commit      (rxq_commit),
                .rxq_abort       (rxq_abort),
                .rxq_release     (rxq_release),
                .rxq_free        (rxq_free),
                .cfg_link_enable (far_link_enable),
                .cfg_error_clear (cfg_error_clear),
                .stat_link_up    (far_link_up),
                .stat_aligned    (far_aligned),
                .stat_error      (far_error),
                .stat_crc_error  (far_crc_error),
                .scan_en         (1'b0),
                .scan_mode       (1'b0),
                .scan_in         (6'd0),
                .scan_out        (far_scan_out)
            );

            assign stat_link_up   = near_link_up && far_link_up;
            assign stat_error     = near_error || far_error;
            assign inserted_pulse = far.u_rx.u_credit.marker_inserted;
        end else begin : g_loop
            assign rxq_data       = near_rxq_data;
            assign rxq_valid      = near_rxq_valid;
            assign rxq_commit     = near_rxq_commit;
            assign rxq_abort      = near_rxq_abort;
            assign stat_link_up   = near_link_up;
            assign stat_error     = near_error;
            assign inserted_pulse = dut.u_rx.u_credit.marker_inserted;
        end
    endgenerate

    // The far end sends no rows back
    always @(posedge core_clk) begin
        if (TWO_ENDS && (near_rxq_valid || near_rxq_commit))
            fail("row received from the far end");
    end

    // ------------------------------------------------------------------------
    // Checks and messages
    // ------------------------------------------------------------------------
    integer errors = 0;

    task fail(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t: %0s", $realtime, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    // Each lane is a queue of transmitted words read on its own clock once it
    // holds more than its delay. A lane that has exactly one word spare may
    // skip a cycle, which is the word of wander that rx_valid gaps give.
    localparam DEPTH = 256;

    reg  [31:0] lane_fifo [0:8*DEPTH-1];
    integer     write_count [0:7];
    integer     read_count [0:7];
    integer     delay [0:7];
    integer     gap_percent = 12;

    // Faults on the transmitted words: one bit flipped on every lane
    reg  [31:0] flip_mask = 32'd0;
    integer     flip_words = 0;
    integer     lane_index;

    initial begin
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            write_count[lane_index] = 0;
            read_count[lane_index] = 0;
            delay[lane_index] = 2 + lane_index % 3;
        end
    end

    integer far_index;

    always @(posedge far_tx_clk) begin
        for (far_index = 4; far_index < 8; far_index = far_index + 1) begin
            lane_fifo[far_index * DEPTH + write_count[far_index] % DEPTH] = far_tx_data[32*(far_index-4) +: 32];
            write_count[far_index] = write_count[far_index] + 1;
        end
    end

    always @(posedge tx_clk) begin
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
            lane_fifo[lane_index * DEPTH + write_count[lane_index] % DEPTH] = tx_data[32*lane_index +: 32] ^ flip_mask;
            write_count[lane_index] = write_count[lane_index] + 1;
        end
        if (flip_words > 0)
            flip_words = flip_words - 1;
        else
            flip_mask = 32'd0;
    end

    genvar rx_lane;
    generate
        for (rx_lane = 0; rx_lane < 4; rx_lane = rx_lane + 1) begin : g_lane
            reg [31:0] lane_data = 32'd0;
            reg        lane_valid = 1'b0;
            integer    spare;

            assign rx_data[32*rx_lane +: 32] = lane_data;
            assign rx_valid[rx_lane] = lane_valid;

            always @(posedge rx_clk[rx_lane]) begin
                spare = write_count[rx_lane] - read_count[rx_lane] - delay[rx_lane];
                if (spare > 0 && !(spare == 1 && ($urandom % 100) < gap_percent)) begin
                    lane_data <= lane_fifo[rx_lane * DEPTH + read_count[rx_lane] % DEPTH];
                    lane_valid <= 1'b1;
                    read_count[rx_lane] = read_count[rx_lane] + 1;
                end else begin
                    lane_data <= $urandom;
                    lane_valid <= 1'b0;
                end
                if (spare > DEPTH - 8)
                    fail("lane model overflow");
            end
        end

        // Far end to the device, on the device's lane clocks
        for (rx_lane = 0; rx_lane < 4; rx_lane = rx_lane + 1) begin : g_far_lane
            reg [31:0] lane_data = 32'd0;
            reg        lane_valid = 1'b0;
            integer    spare;

            assign far_rx_data[32*rx_lane +: 32] = lane_data;
            assign far_rx_valid[rx_lane] = lane_valid;

            always @(posedge far_rx_clk[rx_lane]) begin
                spare = write_count[rx_lane + 4] - read_count[rx_lane + 4] - delay[rx_lane + 4];
                if (spare > 0 && !(spare == 1 && ($urandom % 100) < gap_percent)) begin
                    lane_data <= lane_fifo[(rx_lane + 4) * DEPTH + read_count[rx_lane + 4] % DEPTH];
                    lane_valid <= 1'b1;
                    read_count[rx_lane + 4] = read_count[rx_lane + 4] + 1;
                end else begin
                    lane_data <= $urandom;
                    lane_valid <= 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Transmit queue
    // ------------------------------------------------------------------------
    // Key rows carry a running number, so every row is unique; end markers
    // are the all-zero row with nokey set.
    localparam [127:0] END_MARKER = {1'b1, 127'd0};

    reg  [127:0] sent [0:65535];
    integer      sent_head = 0;
    integer      sent_tail = 0;
    integer      row_number = 0;
    integer      valid_percent = 0;
    integer      marker_percent = 5;
    integer      markers_sent = 0;

    always @(posedge core_clk) begin
        if (txq_valid && txq_ready) begin
            sent[sent_tail % 65536] = txq_data;
            sent_tail = sent_tail + 1;
            if (txq_data[127])
                markers_sent = markers_sent + 1;
        end
        if (!txq_valid || txq_ready) begin
            txq_valid <= ($urandom % 100) < valid_percent;
            if (($urandom % 100) < marker_percent) begin
                txq_data <= END_MARKER;
            end else begin
                txq_data <= {1'b0, 7'h2A, 24'd0, $urandom, $urandom, row_number[31:0]};
                row_number = row_number + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive buffer model and end-to-end check
    // ------------------------------------------------------------------------
    // Rows are checked as the merge reads them. A key row must be the next
    // row sent, or a later one when rows were lost; a lost end marker must
    // have been replaced before any later row.
    reg  [127:0] buffer_rows [0:511];
    integer      buffer_head = 0;
    integer      committed_tail = 0;
    integer      open_tail = 0;
    integer      held = 0;
    integer      max_held = 0;
    integer      read_percent = 50;
    integer      received = 0;
    integer      markers_received = 0;
    integer      rows_lost = 0;
    integer      aborts = 0;
    reg          loss_allowed = 1'b0;
    reg          read_now;
    reg  [127:0] row;
    reg  [8:0]   free_stage [0:3];
    reg  [3:0]   release_stage = 4'd0;
    reg          found;

    task check_row(input [127:0] value);
        begin
            found = 1'b0;
            while (!found && sent_head < sent_tail) begin
                if (sent[sent_head % 65536] == value) begin
                    found = 1'b1;
                end else if (sent[sent_head % 65536][127]) begin
                    fail("end marker missing ahead of a later row");
                    found = 1'b1;
                end else begin
                    rows_lost = rows_lost + 1;
                    if (!loss_allowed)
                        fail("key row lost in clean traffic");
                end
                sent_head = sent_head + 1;
            end
            if (!found)
                fail("row received that was not sent");
        end
    endtask

    always @(posedge core_clk) begin
        if (rxq_valid) begin
            if (rxq_commit || rxq_abort)
                fail("commit or abort with rxq_valid");
            buffer_rows[open_tail % 512] = rxq_data;
            open_tail = open_tail + 1;
            held = held + 1;
        end
        if (rxq_commit)
            committed_tail = open_tail;
        if (rxq_abort) begin
            aborts = aborts + 1;
            held = held - (open_tail - committed_tail);
            open_tail = committed_tail;
        end
        if (held > 256)
            fail("receive buffer overflow");
        if (held > max_held)
            max_held = held;

        read_now = buffer_head < committed_tail && ($urandom % 100) < read_percent;
        if (read_now) begin
            row = buffer_rows[buffer_head % 512];
            buffer_head = buffer_head + 1;
            held = held - 1;
            received = received + 1;
            if (row[127])
                markers_received = markers_received + 1;
            check_row(row);
        end

        // Release and free space reach the partition four cycles late
        release_stage <= {release_stage[2:0], read_now};
        rxq_release   <= release_stage[3];
        free_stage[0] <= 9'd256 - held[8:0];
        free_stage[1] <= free_stage[0];
        free_stage[2] <= free_stage[1];
        rxq_free      <= free_stage[2];
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer cycle_count;
    integer start_time;
    integer start_received;
    integer skew;
    reg     error_seen = 1'b0;
    integer inserted = 0;

    always @(posedge core_clk) begin
        if (stat_error)
            error_seen <= 1'b1;
        if (inserted_pulse)
            inserted = inserted + 1;
    end

    task cycles(input integer count);
        begin
            repeat (count) @(posedge core_clk);
        end
    endtask

    task wait_up(input [8*32-1:0] phase);
        begin
            cycle_count = 0;
            while (!stat_link_up && cycle_count < 20000) begin
                cycles(1);
                cycle_count = cycle_count + 1;
            end
            if (!stat_link_up)
                fail("link did not come up");
            $display("%0s: link up after %0d cycles", phase, cycle_count);
        end
    endtask

    // Stop the source, let the merge empty the buffer and check that every
    // row arrived; then expect the error bit as given and clear it.
    task drain(input [8*32-1:0] phase, input expect_error);
        begin
            valid_percent = 0;
            read_percent = 100;
            cycles(3000);
            if (sent_tail - sent_head != 0) begin
                while (sent_head < sent_tail) begin
                    if (sent[sent_head % 65536][127])
                        fail("end marker never delivered");
                    else if (!loss_allowed)
                        fail("key row never delivered");
                    rows_lost = rows_lost + 1;
                    sent_head = sent_head + 1;
                end
            end
            if (markers_received != markers_sent)
                fail("end marker count differs");
            if (!stat_link_up)
                fail("link down after the phase");
            if (expect_error && !error_seen)
                fail("no stat_error after a fault");
            if (!expect_error && error_seen)
                fail("stat_error in clean traffic");
            $display("%0s: sent %0d, received %0d, markers %0d/%0d, inserted %0d, lost %0d, aborts %0d, error %0d",
                     phase, sent_tail, received, markers_received, markers_sent, inserted, rows_lost, aborts, error_seen);
            cfg_error_clear = 1'b1;
            cycles(1);
            cfg_error_clear = 1'b0;
            cycles(2);
            error_seen = 1'b0;
            loss_allowed = 1'b0;
        end
    endtask

    // Resets of one end, for at least 16 cycles of its slowest clock
    task pulse_rx_reset(input far_end);
        begin
            if (far_end)
                far_rx_rst_n = 1'b0;
            else
                rx_rst_n = 1'b0;
            cycles(30);
            far_rx_rst_n = 1'b1;
            rx_rst_n = 1'b1;
        end
    endtask

    task pulse_tx_reset(input far_end);
        begin
            if (far_end)
                far_tx_rst_n = 1'b0;
            else
                tx_rst_n = 1'b0;
            cycles(30);
            far_tx_rst_n = 1'b1;
            tx_rst_n = 1'b1;
        end
    endtask

    // Flip one payload bit on all lanes when a row or a status block leaves
    // the framer, a few words before it reaches the lanes
    task corrupt(input integer kind);
        begin
            cycle_count = 0;
            while (cycle_count < 4000) begin
                @(posedge tx_clk);
                if (dut.u_tx.pair_valid && dut.u_tx.pair_type == kind
                    && (kind != 2 || dut.u_tx.pair_row[127])) begin
                    @(posedge tx_clk);
                    flip_mask = 32'h0001_0000;
                    flip_words = 2;
                    cycle_count = 4000;
                end
                cycle_count = cycle_count + 1;
            end
        end
    endtask

    initial begin
        skew = 8;
        if ($value$plusargs("skew=%d", skew))
            $display("lane 2 skew %0d words", skew);
        delay[0] = 3;
        delay[1] = 2;
        delay[2] = 2 + skew;
        delay[3] = 4;

        cycles(40);
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        far_tx_rst_n = 1'b1;
        far_rx_rst_n = 1'b1;
        cycles(100);
        if (stat_link_up)
            fail("link up while disabled");
        cfg_link_enable = 1'b1;
        cycles(300);
        far_link_enable = 1'b1;
        wait_up("bring-up");

        // Slow merge: the buffer fills and credit runs out
        valid_percent = 90;
        read_percent = 30;
        cycles(5000);
        if (max_held < 200)
            fail("receive buffer never filled");
        read_percent = 0;
        cycles(2000);
        if (txq_ready)
            fail("txq_ready with a full receive buffer");

        // Full rate
        read_percent = 100;
        valid_percent = 100;
        cycles(1000);
        start_time = $time;
        start_received = received;
        cycles(6000);
        $display("full rate: %0d rows per 1000 core cycles", (received - start_received) * 1000000 / ($time - start_time));
        drain("clean traffic", 1'b0);

        // Receive reset in mid-traffic
        valid_percent = 100;
        cycles(1500);
        loss_allowed = 1'b1;
        pulse_rx_reset(TWO_ENDS);
        wait_up("receive reset");
        cycles(2000);
        drain("receive reset", 1'b1);

        // Transmit reset in mid-traffic
        valid_percent = 100;
        cycles(1500);
        loss_allowed = 1'b1;
        pulse_tx_reset(0);
        wait_up("transmit reset");
        cycles(2000);
        drain("transmit reset", 1'b1);

        // Restart rounds, one with a receive reset while the link is down
        valid_percent = 60;
        cycles(1000);
        loss_allowed = 1'b1;
        cfg_link_enable = 1'b0;
        cycles(40);
        cfg_link_enable = 1'b1;
        cycles(300);
        far_link_enable = TWO_ENDS == 0;
        cycles(20);
        pulse_rx_reset(TWO_ENDS);
        far_link_enable = 1'b1;
        cycles(200);
        pulse_tx_reset(TWO_ENDS);
        cycles(150);
        pulse_rx_reset(0);
        wait_up("restart rounds");
        cycles(2000);
        drain("restart rounds", 1'b1);

        // A lost end marker, replaced by the receiver
        valid_percent = 50;
        marker_percent = 20;
        cycles(500);
        loss_allowed = 1'b1;
        start_received = inserted;
        corrupt(2);
        cycles(1500);
        marker_percent = 5;
        drain("lost end marker", 1'b1);
        if (inserted == start_received)
            fail("no end marker was inserted");

        // A corrupted status block is ignored; with the source idle the
        // descrambler's copies of the error fall into status blocks too
        valid_percent = 0;
        cycles(500);
        corrupt(0);
        cycles(1500);
        drain("corrupted status block", 1'b0);

        // Clean traffic again
        valid_percent = 95;
        read_percent = 70;
        cycles(4000);
        drain("final traffic", 1'b0);

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #400000000;
        $display("ERROR watchdog");
        $display("TEST FAIL");
        $finish;
    end

endmodule
