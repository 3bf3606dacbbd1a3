// ----------------------------------------------------------------------------
// shuf_final.v  Receive buffers, merge, final set and egress
// ----------------------------------------------------------------------------
module shuf_final (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [1023:0] rxq_data,
    input  wire [7:0]    rxq_valid,
    input  wire [7:0]    rxq_commit,
    input  wire [7:0]    rxq_abort,
    output wire [7:0]    rxq_release,
    output wire [71:0]   rxq_free,
    input  wire          local_valid,
    input  wire [127:0]  local_data,
    output wire          local_release,
    output wire [127:0]  m_distinct_tdata,
    output wire          m_distinct_tvalid,
    input  wire          m_distinct_tready,
    output wire          m_distinct_tlast,
    output wire [127:0]  m_spill_tdata,
    output wire          m_spill_tvalid,
    input  wire          m_spill_tready,
    output wire          m_spill_tlast
);

    wire [8:0]    grant;
    wire          granted;
    wire [8:0]    consume;
    wire [8:0]    rewind;
    wire [80:0]   source_added;
    wire [1151:0] source_data;
    wire [7:0]    write_busy;

    // Receive buffers and their link stages
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire         buf_valid;
            wire         buf_commit;
            wire         buf_abort;
            wire [127:0] buf_data;
            wire         buf_release;
            wire [8:0]   buf_free;

            shuf_rxbuf_link u_link (
                .clk          (clk),
                .rst_n        (rst_n),
                .port_valid   (rxq_valid[p]),
                .port_commit  (rxq_commit[p]),
                .port_abort   (rxq_abort[p]),
                .port_data    (rxq_data[128*p +: 128]),
                .port_release (rxq_release[p]),
                .port_free    (rxq_free[9*p +: 9]),
                .buf_valid    (buf_valid),
                .buf_commit   (buf_commit),
                .buf_abort    (buf_abort),
                .buf_data     (buf_data),
                .buf_release  (buf_release),
                .buf_free     (buf_free)
            );

            shuf_rxbuf u_rxbuf (
                .clk           (clk),
                .rst_n         (rst_n),
                .wr_valid      (buf_valid),
                .wr_commit     (buf_commit),
                .wr_abort      (buf_abort),
                .wr_data       (buf_data),
                .grant         (grant[p]),
                .consume       (consume[p]),
                .rewind        (rewind[p]),
                .rd_data       (source_data[128*p +: 128]),
                .added         (source_added[9*p +: 9]),
                .release_pulse (buf_release),
                .free          (buf_free)
            );

            assign write_busy[p] = buf_valid;
        end
    endgenerate

    // Local merge queue
    shuf_merge_local u_local (
        .clk           (clk),
        .rst_n         (rst_n),
        .local_valid   (local_valid),
        .local_data    (local_data),
        .grant         (grant[8]),
        .consume       (consume[8]),
        .rewind        (rewind[8]),
        .rd_data       (source_data[1151:1024]),
        .added         (source_added[80:72]),
        .release_pulse (local_release)
    );

    // Merge
    wire         row_valid;
    wire [126:0] row_data;
    wire [1:0]   row_bank;
    wire [3:0]   row_read;
    wire [2:0]   row_tag;
    wire         sweep_start;
    wire         end_push;
    wire         final_busy;
    wire         sweep_busy;
    wire         room_granted;
    wire         room_idle;
    wire         output_end_room;
    wire         output_idle;

    shuf_merge u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .source_added    (source_added),
        .write_busy      (write_busy),
        .source_data     (source_data),
        .final_busy      (final_busy),
        .sweep_busy      (sweep_busy),
        .room_granted    (room_granted),
        .room_idle       (room_idle),
        .output_end_room (output_end_room),
        .output_idle     (output_idle),
        .grant           (grant),
        .granted         (granted),
        .consume         (consume),
        .rewind          (rewind),
        .row_valid       (row_valid),
        .row_data        (row_data),
        .row_bank        (row_bank),
        .row_read        (row_read),
        .row_tag         (row_tag),
        .sweep_start     (sweep_start),
        .end_push        (end_push)
    );

    // Final set
    wire         decision_valid;
    wire         decision_spill;
    wire         decision_same;
    wire [126:0] decision_row;
    wire [126:0] decision_victim;

    shuf_fset u_fset (
        .clk             (clk),
        .rst_n           (rst_n),
        .row_valid       (row_valid),
        .row_data        (row_data),
        .row_bank        (row_bank),
        .row_read        (row_read),
        .row_tag         (row_tag),
        .sweep_start     (sweep_start),
        .busy            (final_busy),
        .sweep_busy      (sweep_busy),
        .decision_valid  (decision_valid),
        .decision_spill  (decision_spill),
        .decision_same   (decision_same),
        .decision_row    (decision_row),
        .decision_victim (decision_victim)
    );

    // Outputs
    shuf_egress u_egress (
        .clk               (clk),
        .rst_n             (rst_n),
        .push              (decision_valid),
        .push_spill        (decision_spill),
        .push_same         (decision_same),
        .push_row          (decision_row),
        .push_victim       (decision_victim),
        .end_push          (end_push),
        .granted           (granted),
        .room_granted      (room_granted),
        .room_idle         (room_idle),
        .end_room          (output_end_room),
        .idle              (output_idle),
        .m_distinct_tdata  (m_distinct_tdata),
        .m_distinct_tvalid (m_distinct_tvalid),
        .m_distinct_tready (m_distinct_tready),
        .m_distinct_tlast  (m_distinct_tlast),
        .m_spill_tdata     (m_spill_tdata),
        .m_spill_tvalid    (m_spill_tvalid),
        .m_spill_tready    (m_spill_tready),
        .m_spill_tlast     (m_spill_tlast)
    );

endmodule
