// ----------------------------------------------------------------------------
// shuf_ring_node.v  Register ring node and ring side of the handshake
// ----------------------------------------------------------------------------
module shuf_ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        handshake_rst_n,

    input  wire [7:0]  ring_in,
    output wire [7:0]  ring_out,

    // core domain, data held while the request is open
    output reg         request_toggle,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge_toggle,
    input  wire [31:0] acknowledge_data
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------
    localparam [2:0] SLOT_IDLE    = 3'd0;
    localparam [2:0] SLOT_COLLECT = 3'd1;
    localparam [2:0] SLOT_READY   = 3'd2;
    localparam [2:0] SLOT_FLIGHT  = 3'd3;
    localparam [2:0] SLOT_DONE    = 3'd4;
    localparam [2:0] SLOT_ABSENT  = 3'd5;

    localparam [7:0] STATUS_DONE   = 8'h01;
    localparam [7:0] STATUS_ERROR  = 8'h02;
    localparam [7:0] STATUS_ABSENT = 8'h03;

    // Latest request ages that still complete in time. An access takes three
    // ring cycles from its toggle to the slot's result, and the result must
    // be there one cycle before its first replaced byte leaves (data byte 2
    // of a read, status byte of a write).
    localparam [3:0] READ_DEADLINE  = 4'd3;
    localparam [3:0] WRITE_DEADLINE = 4'd7;

    // ------------------------------------------------------------------------
    // Byte line, eight stages
    // ------------------------------------------------------------------------
    reg [7:0] line [0:7];
    reg [4:0] tag  [1:6];

    // ------------------------------------------------------------------------
    // Packet framing at stage 0
    // ------------------------------------------------------------------------
    reg       packet_open;
    reg [2:0] packet_position;
    reg       packet_served;
    reg       packet_slot;
    reg       allocate_slot;

    wire [7:0] byte_in  = line[0];
    wire       header   = ~packet_open & byte_in[7];
    wire       framed   = header | packet_open;
    wire [2:0] position = header ? 3'd0 : packet_position;
    wire       request  = header & ~byte_in[5];
    wire       serve    = request & (byte_in[4:0] == 5'd0);
    wire       served   = header ? serve : (packet_open & packet_served);
    wire       slot_in  = header ? allocate_slot : packet_slot;

    wire [7:0] forwarded = serve   ? {byte_in[7:6], 1'b1, 5'd0} :
                           request ? {byte_in[7:5], byte_in[4:0] - 5'd1} :
                                     byte_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            packet_open     <= 1'b0;
            packet_position <= 3'd0;
            packet_served   <= 1'b0;
            packet_slot     <= 1'b0;
            allocate_slot   <= 1'b0;
        end else begin
            packet_open     <= framed & (position != 3'd6);
            packet_position <= position + 3'd1;
            if (header) begin
                packet_served <= serve;
                packet_slot   <= allocate_slot;
            end
            if (serve)
                allocate_slot <= ~allocate_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Output side at stage 6
    // ------------------------------------------------------------------------
    wire [4:0] tag_out      = tag[6];
    wire       out_served   = tag_out[4];
    wire       slot_out     = tag_out[3];
    wire [2:0] out_position = tag_out[2:0];

    // ------------------------------------------------------------------------
    // Access slots, one for each of two served packets in the node
    // ------------------------------------------------------------------------
    reg [2:0]  slot_state   [0:1];
    reg        slot_write   [0:1];
    reg [7:0]  slot_address [0:1];
    reg [31:0] slot_data    [0:1];
    reg [3:0]  slot_age     [0:1];
    reg        oldest_slot;
    reg        read_ok;

    wire address_mapped = (byte_in[1:0] == 2'b00) & (byte_in <= 8'h38);

    wire release_out = out_served & (out_position == 3'd6);

    // handshake side
    reg  busy;
    reg  flight_slot;
    reg  acknowledge_seen;
    wire acknowledge_synced;

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_acknowledge (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    // An acknowledge that arrives in the edge at which the handshake reset
    // clears the synchroniser is dropped, so its slot answers 0x02.
    wire acknowledged = handshake_rst_n & (acknowledge_synced ^ acknowledge_seen);

    // A request is issued only while it can still complete in time. Unless a
    // core reset cuts the handshake, a write that is answered with an error
    // has therefore never reached the registers.
    wire [1:0] eligible;

    assign eligible[0] = (slot_state[0] == SLOT_READY)
                       & (slot_age[0] <= (slot_write[0] ? WRITE_DEADLINE : READ_DEADLINE))
                       & ~(release_out & ~slot_out);
    assign eligible[1] = (slot_state[1] == SLOT_READY)
                       & (slot_age[1] <= (slot_write[1] ? WRITE_DEADLINE : READ_DEADLINE))
                       & ~(release_out & slot_out);

    wire issue      = handshake_rst_n & (~busy | acknowledged) & (|eligible);
    wire issue_slot = eligible[oldest_slot] ? oldest_slot : ~oldest_slot;

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            busy             <= 1'b0;
            flight_slot      <= 1'b0;
            acknowledge_seen <= 1'b0;
            request_toggle   <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_synced;
            busy             <= issue | (busy & ~acknowledged);
            if (issue) begin
                flight_slot    <= issue_slot;
                request_toggle <= ~request_toggle;
            end
        end
        if (issue) begin
            request_write   <= slot_write[issue_slot];
            request_address <= slot_address[issue_slot];
            request_data    <= slot_data[issue_slot];
        end
    end

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_state[0] <= SLOT_IDLE;
            slot_state[1] <= SLOT_IDLE;
            slot_age[0]   <= 4'hF;
            slot_age[1]   <= 4'hF;
            oldest_slot   <= 1'b0;
            read_ok       <= 1'b0;
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1)
                if (slot_age[slot] != 4'hF)
                    slot_age[slot] <= slot_age[slot] + 4'd1;

            // fields of a served packet as they arrive
            if (served) begin
                case (position)
                    3'd0: begin
                        slot_state[slot_in] <= SLOT_COLLECT;
                        slot_write[slot_in] <= byte_in[6];
                        slot_age[slot_in]   <= 4'd0;
                    end
                    3'd1: begin
                        slot_address[slot_in] <= byte_in;
                        if (!address_mapped)
                            slot_state[slot_in] <= SLOT_ABSENT;
                        else if (!slot_write[slot_in])
                            slot_state[slot_in] <= SLOT_READY;
                    end
                    3'd2, 3'd3, 3'd4: begin
                        if (slot_write[slot_in])
                            slot_data[slot_in] <= {slot_data[slot_in][23:0], byte_in};
                    end
                    3'd5: begin
                        if (slot_write[slot_in]) begin
                            slot_data[slot_in] <= {slot_data[slot_in][23:0], byte_in};
                            if (slot_state[slot_in] == SLOT_COLLECT)
                                slot_state[slot_in] <= SLOT_READY;
                        end
                    end
                    default: ;
                endcase
            end

            // handshake
            if (issue)
                slot_state[issue_slot] <= SLOT_FLIGHT;
            if (acknowledged && slot_state[flight_slot] == SLOT_FLIGHT) begin
                slot_state[flight_slot] <= SLOT_DONE;
                if (!slot_write[flight_slot])
                    slot_data[flight_slot] <= acknowledge_data;
            end

            // response leaves
            if (out_served && out_position == 3'd2)
                read_ok <= slot_state[slot_out] == SLOT_DONE;
            if (release_out) begin
                slot_state[slot_out] <= SLOT_IDLE;
                oldest_slot          <= ~oldest_slot;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response bytes
    // ------------------------------------------------------------------------
    wire [2:0]  out_state = slot_state[slot_out];
    wire        out_write = slot_write[slot_out];
    wire [31:0] out_data  = slot_data[slot_out];
    wire        data_ok   = (out_position == 3'd2) ? (out_state == SLOT_DONE) : read_ok;

    reg [7:0] data_byte;
    reg [7:0] status_byte;

    always @(*) begin
        case (out_position)
            3'd2:    data_byte = out_data[31:24];
            3'd3:    data_byte = out_data[23:16];
            3'd4:    data_byte = out_data[15:8];
            default: data_byte = out_data[7:0];
        endcase
    end

    always @(*) begin
        if (out_state == SLOT_ABSENT)
            status_byte = STATUS_ABSENT;
        else if (out_write ? (out_state == SLOT_DONE) : read_ok)
            status_byte = STATUS_DONE;
        else
            status_byte = STATUS_ERROR;
    end

    wire replace_data   = out_served & ~out_write & data_ok & (out_position >= 3'd2) & (out_position <= 3'd5);
    wire replace_status = out_served & (out_position == 3'd6);

    wire [7:0] byte_out = replace_status ? status_byte :
                          replace_data   ? data_byte   :
                                           line[6];

    // ------------------------------------------------------------------------
    // Line registers
    // ------------------------------------------------------------------------
    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (stage = 0; stage < 8; stage = stage + 1)
                line[stage] <= 8'h00;
            for (stage = 1; stage < 7; stage = stage + 1)
                tag[stage] <= 5'd0;
        end else begin
            line[0] <= ring_in;
            line[1] <= forwarded;
            for (stage = 2; stage < 7; stage = stage + 1)
                line[stage] <= line[stage - 1];
            line[7] <= byte_out;
            tag[1] <= {served, slot_in, position};
            for (stage = 2; stage < 7; stage = stage + 1)
                tag[stage] <= tag[stage - 1];
        end
    end

    assign ring_out = line[7];

endmodule
