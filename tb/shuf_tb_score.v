// ----------------------------------------------------------------------------
// shuf_tb_score.v  Scoreboard of the row input and both outputs
// ----------------------------------------------------------------------------
module shuf_tb_score (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire [127:0] s_row_tdata,
    input  wire         s_row_tvalid,
    input  wire         s_row_tready,
    input  wire         s_row_tlast,
    input  wire [127:0] m_distinct_tdata,
    input  wire         m_distinct_tvalid,
    input  wire         m_distinct_tready,
    input  wire         m_distinct_tlast,
    input  wire [127:0] m_spill_tdata,
    input  wire         m_spill_tvalid,
    input  wire         m_spill_tready,
    input  wire         m_spill_tlast
);

    localparam RESET_GRACE = 16;
    localparam SWEEP_CYCLES = 256;

    // key states
    localparam NEW = 2'd0;
    localparam HELD = 2'd1;
    localparam SPILLED = 2'd2;

    // set by the test
    reg         armed;

    // keys missing at the end of streams that the test has not yet judged
    // against LINK_ERROR (rule 1)
    reg [31:0]  unsettled_missing;

    // keys of each stream, indexed by {stream, key}
    bit [1:0]   key_state [bit [127:0]];
    int         key_emits [bit [127:0]];
    bit [7:0]   key_flags [bit [127:0]];
    bit [127:0] key_order [$];

    // stream numbers: input, distinct output and spill output
    reg [7:0]   in_stream;
    reg [7:0]   distinct_stream;
    reg [7:0]   spill_stream;
    reg [7:0]   first_stream;

    // per-stream records
    reg [31:0]  stream_keys [0:255];
    reg [119:0] stream_xor [0:255];
    reg         stream_exact [0:255];
    reg         stream_closed [0:255];
    reg         stream_checked [0:255];
    reg [31:0]  stream_missing [0:255];
    reg [31:0]  stream_distinct [0:255];
    reg [31:0]  stream_spill [0:255];
    reg [119:0] stream_out_xor [0:255];

    // keys held by the final set, as the outputs show them, for each set of
    // the stream on the outputs
    reg [15:0]  held_count [0:1023];
    reg         evicting;
    reg [9:0]   evicting_set;

    // input counts for the capacity rule of the final set
    reg [15:0]  set_count [0:1023];
    reg [15:0]  bank_count [0:3];
    reg [15:0]  set_count_max;

    // counts since the last core reset, as the registers keep them
    reg [31:0]  rows_in;
    reg [31:0]  distinct_beats;
    reg [31:0]  spill_beats;
    reg [63:0]  cycle;
    reg [63:0]  handshakes;
    reg [63:0]  last_activity;

    reg [31:0]  errors;
    reg [31:0]  streams_checked;

    // reset and stream separation
    integer     reset_cycles;
    integer     since_release;
    integer     since_tlast;
    reg         out_hold_distinct;
    reg [128:0] out_last_distinct;
    reg         out_hold_spill;
    reg [128:0] out_last_spill;

    integer     i;

    initial begin
        armed = 1'b0;
        unsettled_missing = 32'd0;
        in_stream = 8'd0;
        distinct_stream = 8'd0;
        spill_stream = 8'd0;
        first_stream = 8'd0;
        for (i = 0; i < 256; i = i + 1)
            clear_record(i);
        for (i = 0; i < 1024; i = i + 1) begin
            set_count[i] = 16'd0;
            held_count[i] = 16'd0;
        end
        evicting = 1'b0;
        evicting_set = 10'd0;
        last_key = 120'd0;
        last_open = 1'b0;
        ahead = 1'b0;
        ahead_set = 10'd0;
        ahead_key = 120'd0;
        paired = 1'b0;
        order_together = 32'd0;
        order_spill_first = 32'd0;
        order_distinct_first = 32'd0;
        order_queue_full = 32'd0;
        for (i = 0; i < 4; i = i + 1)
            bank_count[i] = 16'd0;
        set_count_max = 16'd0;
        rows_in = 32'd0;
        distinct_beats = 32'd0;
        spill_beats = 32'd0;
        cycle = 64'd0;
        handshakes = 64'd0;
        last_activity = 64'd0;
        errors = 32'd0;
        streams_checked = 32'd0;
        reset_cycles = 0;
        since_release = 1 << 30;
        since_tlast = 1 << 30;
        out_hold_distinct = 1'b0;
        out_last_distinct = 129'd0;
        out_hold_spill = 1'b0;
        out_last_spill = 129'd0;
    end

    task clear_record(input integer s);
        begin
            stream_keys[s] = 32'd0;
            stream_xor[s] = 120'd0;
            stream_exact[s] = 1'b0;
            stream_closed[s] = 1'b0;
            stream_checked[s] = 1'b0;
            stream_missing[s] = 32'd0;
            stream_distinct[s] = 32'd0;
            stream_spill[s] = 32'd0;
            stream_out_xor[s] = 120'd0;
        end
    endtask

    task report(input string text, input [119:0] key);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t output check: %0s (key %h)", $time, text, key);
        end
    endtask

    function [9:0] fidx(input [119:0] k);
        begin
            fidx = k[35:26] ^ k[75:66] ^ k[115:106] ^ {6'd0, k[39:36] ^ k[79:76] ^ k[119:116]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input rows
    // ------------------------------------------------------------------------
    task take_input(input [127:0] row, input last);
        reg [127:0] index;
        reg [9:0]   set;
        integer     j;
        begin
            if (!row[127]) begin
                rows_in = rows_in + 1;
                index = {in_stream, row[119:0]};
                if (!key_state.exists(index)) begin
                    key_state[index] = NEW;
                    key_emits[index] = 0;
                    key_flags[index] = {1'b0, row[126:120]};
                    key_order.push_back(index);
                    stream_keys[in_stream] = stream_keys[in_stream] + 1;
                    stream_xor[in_stream] = stream_xor[in_stream] ^ row[119:0];
                    set = fidx(row[119:0]);
                    set_count[set] = set_count[set] + 1;
                    bank_count[set[9:8]] = bank_count[set[9:8]] + 1;
                    if (set_count[set] > set_count_max)
                        set_count_max = set_count[set];
                end else if (key_flags[index][6:0] != row[126:120]) begin
                    key_flags[index] = 8'h80;
                end
            end
            if (last) begin
                stream_exact[in_stream] = stream_keys[in_stream] <= 2048 && set_count_max <= 2 &&
                                          bank_count[0] <= 512 && bank_count[1] <= 512 &&
                                          bank_count[2] <= 512 && bank_count[3] <= 512;
                stream_closed[in_stream] = 1'b1;
                in_stream = in_stream + 1;
                clear_record(in_stream);
                for (j = 0; j < 1024; j = j + 1)
                    set_count[j] = 16'd0;
                for (j = 0; j < 4; j = j + 1)
                    bank_count[j] = 16'd0;
                set_count_max = 16'd0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Output beats
    // ------------------------------------------------------------------------
    // Decision order (section 4.3). A decision gives one distinct key and at
    // most one spill. An eviction spill is offered together with the distinct
    // key of its decision, so under back-pressure either beat may move first.
    // A queue-full spill of the key itself moves at least a cycle after its
    // distinct beat. No beat of a later decision moves before both beats of
    // the earlier one, and an end beat moves only after every key.
    //   evicting   distinct key sent, its eviction spill from evicting_set not
    //   ahead      eviction spill sent, the distinct key of its decision not
    //   last_open  the last decision evicted nothing, so its queue-full spill
    //              may still follow
    reg [119:0] last_key;
    reg         last_open;
    reg         ahead;
    reg [9:0]   ahead_set;
    reg [119:0] ahead_key;
    reg         paired;

    // decisions with a spill, by the order in which their beats moved
    reg [31:0]  order_together;
    reg [31:0]  order_spill_first;
    reg [31:0]  order_distinct_first;
    reg [31:0]  order_queue_full;

    function automatic held_in_set(input [7:0] stream, input [119:0] key);
        begin
            held_in_set = key_state.exists({stream, key}) && key_state[{stream, key}] == HELD;
        end
    endfunction

    // Both outputs give a key in one cycle: only an eviction and the distinct
    // key of the same decision can do that.
    task order_pair(input [127:0] spill_row, input [127:0] distinct_row);
        reg [9:0] set;
        begin
            set = fidx(spill_row[119:0]);
            if (evicting)
                report("distinct beat sent with a spill while an earlier decision's eviction spill was owed", distinct_row[119:0]);
            else if (ahead)
                report("second spill beat before the distinct key of its decision", spill_row[119:0]);
            else if (spill_row[119:0] == distinct_row[119:0])
                report("queue-full spill in the cycle of its own distinct beat", spill_row[119:0]);
            else if (set != fidx(distinct_row[119:0]))
                report("spill in the cycle of a distinct key of another final-set set, so not its eviction", spill_row[119:0]);
            else if (held_in_set(spill_stream, spill_row[119:0]) && held_count[set] != 16'd2)
                report("eviction spill from a final-set set with a free way", spill_row[119:0]);
            order_together = order_together + 1;
            evicting = 1'b0;
            ahead = 1'b0;
            last_open = 1'b0;
        end
    endtask

    task order_distinct(input [127:0] row);
        begin
            if (row[127]) begin
                if (evicting)
                    report("distinct tlast before the eviction spill of a decision", row[119:0]);
                if (ahead)
                    report("distinct tlast before the distinct key of a decision whose eviction spill was sent", ahead_key);
                ahead = 1'b0;
                last_open = 1'b0;
            end else begin
                if (evicting)
                    report("distinct beat before the eviction spill of an earlier decision", row[119:0]);
                last_key = row[119:0];
                last_open = !ahead;
                if (ahead && fidx(row[119:0]) != ahead_set)
                    report("distinct key from another final-set set than the eviction spill sent ahead of it", row[119:0]);
                else if (ahead && row[119:0] == ahead_key)
                    report("distinct key sent after a spill of itself in the same decision", row[119:0]);
                ahead = 1'b0;
            end
            evicting = 1'b0;
        end
    endtask

    task order_spill(input [127:0] row);
        reg [9:0] set;
        begin
            set = fidx(row[119:0]);
            if (row[127]) begin
                if (evicting)
                    report("spill tlast before the eviction spill of a decision", row[119:0]);
                if (ahead)
                    report("spill tlast between the eviction spill and the distinct key of one decision", ahead_key);
                evicting = 1'b0;
                ahead = 1'b0;
                last_open = 1'b0;
            end else if (evicting) begin
                if (set != evicting_set)
                    report("spill from another set than the eviction of the decision before", row[119:0]);
                order_distinct_first = order_distinct_first + 1;
                evicting = 1'b0;
                last_open = 1'b0;
            end else if (ahead) begin
                report("second spill beat before the distinct key of its decision", row[119:0]);
            end else if (last_open && last_key == row[119:0]) begin
                order_queue_full = order_queue_full + 1;
                last_open = 1'b0;
            end else begin
                // eviction of the next decision, sent before its distinct key
                if (held_in_set(spill_stream, row[119:0]) && held_count[set] != 16'd2)
                    report("spill beat out of decision order: neither a queue-full spill of the last key nor an eviction from a full set", row[119:0]);
                order_spill_first = order_spill_first + 1;
                ahead = 1'b1;
                ahead_set = set;
                ahead_key = row[119:0];
                last_open = 1'b0;
            end
        end
    endtask

    task take_distinct(input [127:0] row, input last);
        reg [127:0] index;
        begin
            if (!paired)
                order_distinct(row);
            distinct_beats = distinct_beats + (row[127] ? 0 : 1);
            if (row[127] || last) begin
                if (!(row[127] && last && row[126:0] == 127'd0))
                    report("distinct end beat must have nokey, tlast and zero bits", row[119:0]);
                stream_closed_out(1'b1);
            end else begin
                index = {distinct_stream, row[119:0]};
                if (spill_stream < distinct_stream)
                    report("rule 5: distinct key before the previous stream's spill tlast", row[119:0]);
                if (!key_state.exists(index)) begin
                    report("rule 4: distinct key that did not enter this stream", row[119:0]);
                end else begin
                    // Outputs leave in decision order, so every spill of an
                    // earlier decision has been sent and the key's set holds
                    // at most its two ways before this key goes in. A key
                    // that fills it past them evicts in its own decision.
                    if (key_state[index] == HELD) begin
                        report("rule 2: distinct key again without a spill in between", row[119:0]);
                    end else if (held_count[fidx(row[119:0])] > 2) begin
                        report("new key in a final-set set whose two ways hold keys that were not spilled", row[119:0]);
                    end else begin
                        held_count[fidx(row[119:0])] = held_count[fidx(row[119:0])] + 1;
                        if (held_count[fidx(row[119:0])] > 2) begin
                            evicting = 1'b1;
                            last_open = 1'b0;
                        end
                        evicting_set = fidx(row[119:0]);
                    end
                    if (stream_exact[distinct_stream] && key_emits[index] != 0)
                        report("distinct key twice in a stream within the final set's capacity", row[119:0]);
                    if (!key_flags[index][7] && key_flags[index][6:0] != row[126:120])
                        report("distinct key with other flags than it entered with", row[119:0]);
                    if (key_emits[index] == 0)
                        stream_out_xor[distinct_stream] = stream_out_xor[distinct_stream] ^ row[119:0];
                    key_state[index] = HELD;
                    key_emits[index] = key_emits[index] + 1;
                    stream_distinct[distinct_stream] = stream_distinct[distinct_stream] + 1;
                end
            end
        end
    endtask

    task take_spill(input [127:0] row, input last);
        reg [127:0] index;
        begin
            if (!paired)
                order_spill(row);
            spill_beats = spill_beats + (row[127] ? 0 : 1);
            if (row[127] || last) begin
                if (!(row[127] && last && row[126:0] == 127'd0))
                    report("spill end beat must have nokey, tlast and zero bits", row[119:0]);
                stream_closed_out(1'b0);
            end else begin
                index = {spill_stream, row[119:0]};
                if (distinct_stream < spill_stream)
                    report("rule 5: spill key before the previous stream's distinct tlast", row[119:0]);
                if (!key_state.exists(index)) begin
                    report("rule 4: spill key that did not enter this stream", row[119:0]);
                end else begin
                    if (key_state[index] != HELD)
                        report("rule 3: spill key not held after a distinct beat", row[119:0]);
                    else
                        held_count[fidx(row[119:0])] = held_count[fidx(row[119:0])] - 1;
                    if (!key_flags[index][7] && key_flags[index][6:0] != row[126:120])
                        report("spill key with other flags than it entered with", row[119:0]);
                    key_state[index] = SPILLED;
                    stream_spill[spill_stream] = stream_spill[spill_stream] + 1;
                end
            end
        end
    endtask

    task stream_closed_out(input is_distinct);
        reg [7:0] s;
        begin
            if (is_distinct) begin
                s = distinct_stream;
                distinct_stream = distinct_stream + 1;
            end else begin
                s = spill_stream;
                spill_stream = spill_stream + 1;
            end
            if (!stream_closed[s])
                report("output tlast of a stream that has not ended at the input", 120'd0);
            if (distinct_stream > s && spill_stream > s) begin
                check_stream(s);
                for (i = 0; i < 1024; i = i + 1)
                    held_count[i] = 16'd0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // End of a stream: rule 1 and the ways of each set
    // ------------------------------------------------------------------------
    task check_stream(input [7:0] s);
        reg [127:0] index;
        reg [9:0]   set;
        reg [15:0]  held_set [0:1023];
        reg [15:0]  held_bank [0:3];
        reg [119:0] first_missing;
        integer     j;
        begin
            for (j = 0; j < 1024; j = j + 1)
                held_set[j] = 16'd0;
            for (j = 0; j < 4; j = j + 1)
                held_bank[j] = 16'd0;
            stream_missing[s] = 32'd0;
            first_missing = 120'd0;
            while (key_order.size() != 0 && key_order[0][127:120] <= s) begin
                index = key_order.pop_front();
                if (index[127:120] == s) begin
                    set = fidx(index[119:0]);
                    if (key_state[index] == NEW) begin
                        if (stream_missing[s] == 0)
                            first_missing = index[119:0];
                        stream_missing[s] = stream_missing[s] + 1;
                    end else if (key_state[index] == HELD) begin
                        held_set[set] = held_set[set] + 1;
                        held_bank[set[9:8]] = held_bank[set[9:8]] + 1;
                        if (held_set[set] == 3)
                            report("more keys held in one final-set set than it has ways", index[119:0]);
                        if (held_bank[set[9:8]] == 513)
                            report("more keys held in one final-set bank than it holds", index[119:0]);
                    end
                end
                key_state.delete(index);
                key_emits.delete(index);
                key_flags.delete(index);
            end
            unsettled_missing = unsettled_missing + stream_missing[s];
            if (stream_missing[s] != 0)
                $display("INFO %0t stream %0d: first key missing on m_distinct %h", $time, s, first_missing);
            stream_checked[s] = 1'b1;
            streams_checked = streams_checked + 1;
            $display("INFO %0t stream %0d: %0d keys in, %0d distinct, %0d spill, %0d missing%0s",
                     $time, s, stream_keys[s], stream_distinct[s], stream_spill[s], stream_missing[s],
                     stream_exact[s] ? ", exact" : "");
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset: abandon the open streams
    // ------------------------------------------------------------------------
    task restart_streams;
        reg [7:0] next;
        begin
            next = in_stream + 1;
            if (distinct_stream >= next)
                next = distinct_stream + 1;
            if (spill_stream >= next)
                next = spill_stream + 1;
            in_stream = next;
            distinct_stream = next;
            spill_stream = next;
            first_stream = next;
            clear_record(next);
            for (i = 0; i < 1024; i = i + 1)
                set_count[i] = 16'd0;
            for (i = 0; i < 4; i = i + 1)
                bank_count[i] = 16'd0;
            set_count_max = 16'd0;
            rows_in = 32'd0;
            distinct_beats = 32'd0;
            spill_beats = 32'd0;
            since_tlast = 1 << 30;
            for (i = 0; i < 1024; i = i + 1)
                held_count[i] = 16'd0;
            evicting = 1'b0;
            ahead = 1'b0;
            last_open = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------
    wire input_beat = s_row_tvalid && s_row_tready;
    wire distinct_beat = m_distinct_tvalid && m_distinct_tready;
    wire spill_beat = m_spill_tvalid && m_spill_tready;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!core_rst_n) begin
            reset_cycles = reset_cycles + 1;
            since_release = 0;
            if (reset_cycles == RESET_GRACE) begin
                if (armed)
                    restart_streams();
                armed = 1'b1;
            end
        end else begin
            reset_cycles = 0;
            if (since_release < (1 << 30))
                since_release = since_release + 1;
        end

        if (armed && (core_rst_n || reset_cycles > RESET_GRACE)) begin
            // no unknown control output once reset has acted
            if ($isunknown({s_row_tready, m_distinct_tvalid, m_distinct_tlast, m_spill_tvalid, m_spill_tlast}))
                report("unknown value on a control output", 120'd0);

            if (!core_rst_n) begin
                if (s_row_tready || m_distinct_tvalid || m_spill_tvalid)
                    report("ready or valid high during a core reset", 120'd0);
                out_hold_distinct = 1'b0;
                out_hold_spill = 1'b0;
            end else begin
                // outputs hold while stalled
                if (out_hold_distinct && (!m_distinct_tvalid || {m_distinct_tlast, m_distinct_tdata} != out_last_distinct))
                    report("m_distinct changed while stalled", out_last_distinct[119:0]);
                if (out_hold_spill && (!m_spill_tvalid || {m_spill_tlast, m_spill_tdata} != out_last_spill))
                    report("m_spill changed while stalled", out_last_spill[119:0]);
                out_hold_distinct = m_distinct_tvalid && !m_distinct_tready;
                out_last_distinct = {m_distinct_tlast, m_distinct_tdata};
                out_hold_spill = m_spill_tvalid && !m_spill_tready;
                out_last_spill = {m_spill_tlast, m_spill_tdata};

                if (input_beat) begin
                    if (since_release <= SWEEP_CYCLES)
                        report("row accepted before the sweep after a core reset ended", s_row_tdata[119:0]);
                    if (since_tlast <= SWEEP_CYCLES)
                        report("row accepted while the local set is cleared after tlast", s_row_tdata[119:0]);
                    take_input(s_row_tdata, s_row_tlast);
                    handshakes = handshakes + 1;
                    last_activity = cycle;
                    if (s_row_tlast)
                        since_tlast = 0;
                end

                if ($test$plusargs("trace_outputs") && (spill_beat || distinct_beat))
                    $display("TRACE %0t distinct %b %h spill %b %h held %0d/%0d", $time, distinct_beat, m_distinct_tdata[119:0],
                             spill_beat, m_spill_tdata[119:0], held_count[fidx(m_distinct_tdata[119:0])], held_count[fidx(m_spill_tdata[119:0])]);

                // An end beat follows every key of its stream on both outputs,
                // and the next stream's keys follow both end beats.
                if (spill_beat && distinct_beat && m_spill_tdata[127] != m_distinct_tdata[127])
                    report("end beat on one output in the cycle of a key on the other",
                           m_spill_tdata[127] ? m_distinct_tdata[119:0] : m_spill_tdata[119:0]);

                // Keys of both outputs in one cycle are checked as a pair, the
                // spill first because its key appeared in an earlier cycle.
                paired = spill_beat && distinct_beat && !m_spill_tdata[127] && !m_distinct_tdata[127];
                if (paired)
                    order_pair(m_spill_tdata, m_distinct_tdata);
                if (spill_beat && distinct_beat && m_spill_tdata[127] && !m_distinct_tdata[127]) begin
                    take_distinct(m_distinct_tdata, m_distinct_tlast);
                    take_spill(m_spill_tdata, m_spill_tlast);
                end else begin
                    if (spill_beat)
                        take_spill(m_spill_tdata, m_spill_tlast);
                    if (distinct_beat)
                        take_distinct(m_distinct_tdata, m_distinct_tlast);
                end
                paired = 1'b0;
                if (distinct_beat || spill_beat)
                    last_activity = cycle;
            end
        end
        if (since_tlast < (1 << 30))
            since_tlast = since_tlast + 1;
    end

    // ------------------------------------------------------------------------
    // Keys of frames that the receiver must discard
    // ------------------------------------------------------------------------
    bit discarded [bit [119:0]];

    always @(posedge clk) begin
        if (armed && core_rst_n) begin
            if (distinct_beat && !m_distinct_tdata[127] && discarded.exists(m_distinct_tdata[119:0]))
                report("key of a discarded frame on m_distinct", m_distinct_tdata[119:0]);
            if (spill_beat && !m_spill_tdata[127] && discarded.exists(m_spill_tdata[119:0]))
                report("key of a discarded frame on m_spill", m_spill_tdata[119:0]);
        end
    end

endmodule
