// ----------------------------------------------------------------------------
// shuf_port_tx_stripe.v  Block build, CRC-32, scrambling and lane striping
// ----------------------------------------------------------------------------
module shuf_port_tx_stripe (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [5:0]   slot,
    input  wire         pair_valid,
    input  wire         pair_marker,
    input  wire [1:0]   pair_type,
    input  wire [127:0] pair_row,
    input  wire [4:0]   frame_rows,
    input  wire [63:0]  status_payload,
    input  wire [63:0]  start_payload,

    output wire [31:0]  tx_data0,
    output wire [31:0]  tx_data1,
    output wire [31:0]  tx_data2,
    output wire [31:0]  tx_data3
);

    localparam [1:0] PAIR_START = 2'd1;
    localparam [1:0] PAIR_ROW   = 2'd2;
    localparam [1:0] PAIR_TERM  = 2'd3;

    localparam [1:0] HEADER_DATA    = 2'b01;
    localparam [1:0] HEADER_CONTROL = 2'b10;

    // Slot phases: an even slot takes first halves and holds the pair for
    // lanes 0 and 1, an odd slot takes second halves and holds lanes 2 and 3
    wire pause       = (slot == 6'd32);
    wire first_half  = ~slot[0] & ~pause;
    wire second_half = slot[0];

    // ------------------------------------------------------------------------
    // CRC-32 over the frame's rows
    // ------------------------------------------------------------------------
    reg  [31:0] crc;
    wire [31:0] crc_low;
    wire [31:0] crc_row;

    shuf_crc32_d64 u_crc_low (
        .crc_in  (crc),
        .data    (pair_row[63:0]),
        .crc_out (crc_low)
    );

    shuf_crc32_d64 u_crc_high (
        .crc_in  (crc_low),
        .data    (pair_row[127:64]),
        .crc_out (crc_row)
    );

    always @(posedge clk) begin
        if (!rst_n)
            crc <= 32'hFFFF_FFFF;
        else if (pair_valid & (pair_type == PAIR_START))
            crc <= 32'hFFFF_FFFF;
        else if (pair_valid & (pair_type == PAIR_ROW))
            crc <= crc_row;
    end

    // ------------------------------------------------------------------------
    // Block payloads
    // ------------------------------------------------------------------------
    wire [63:0] terminate_payload = {crc, 19'd0, frame_rows, 8'h87};
    wire        pair_is_row       = (pair_type == PAIR_ROW);

    wire [63:0] payload0 = pair_is_row                ? pair_row[63:0]    :
                           (pair_type == PAIR_TERM)   ? terminate_payload :
                                                        status_payload;
    wire [63:0] payload1 = pair_is_row                ? pair_row[127:64]  :
                           (pair_type == PAIR_START)  ? start_payload     :
                                                        status_payload;
    wire [1:0]  header   = pair_is_row ? HEADER_DATA : HEADER_CONTROL;

    // ------------------------------------------------------------------------
    // Scramblers, one pair of lanes at a time
    // ------------------------------------------------------------------------
    // Each lane's scrambler history is the payload of its last block, held in
    // the lower or upper pair register. Markers never enter these registers,
    // so they do not advance the scramblers.
    reg  [131:0] lower_pair;
    reg  [131:0] upper_pair;
    reg  [65:0]  lower_second;
    reg          marker_first;
    reg          marker_second;

    wire [63:0] scrambled0;
    wire [63:0] scrambled1;

    wire [57:0] history0 = first_half ? lower_pair[65:8]   : upper_pair[65:8];
    wire [57:0] history1 = first_half ? lower_pair[131:74] : upper_pair[131:74];

    shuf_port_tx_scrambler u_scrambler0 (
        .history   (history0),
        .payload   (payload0),
        .scrambled (scrambled0)
    );

    shuf_port_tx_scrambler u_scrambler1 (
        .history   (history1),
        .payload   (payload1),
        .scrambled (scrambled1)
    );

    wire [131:0] pair_blocks = {scrambled1, header, scrambled0, header};

    // Pair registers
    // The first stripe after reset is a marker, so these need no reset value
    // other than a defined scrambler history.
    always @(posedge clk) begin
        if (!rst_n) begin
            lower_pair    <= 132'd0;
            upper_pair    <= 132'd0;
            lower_second  <= 66'd0;
            marker_first  <= 1'b1;
            marker_second <= 1'b0;
        end else begin
            if (pair_valid & first_half)
                lower_pair <= pair_blocks;
            if (pair_valid & second_half)
                upper_pair <= pair_blocks;
            if (first_half) begin
                marker_first  <= pair_marker;
                marker_second <= marker_first;
                lower_second  <= {lower_pair[131:99], lower_pair[65:33]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane halves
    // ------------------------------------------------------------------------
    wire [65:0] marker0 = {8'hFF, 8'hDE, 8'h97, 8'h3E, 8'h00, 8'h21, 8'h68, 8'hC1, HEADER_CONTROL};
    wire [65:0] marker1 = {8'hFE, 8'hDE, 8'h97, 8'h3E, 8'h01, 8'h21, 8'h68, 8'hC1, HEADER_CONTROL};
    wire [65:0] marker2 = {8'hFD, 8'hDE, 8'h97, 8'h3E, 8'h02, 8'h21, 8'h68, 8'hC1, HEADER_CONTROL};
    wire [65:0] marker3 = {8'hFC, 8'hDE, 8'h97, 8'h3E, 8'h03, 8'h21, 8'h68, 8'hC1, HEADER_CONTROL};

    wire [32:0] half0 = second_half ? (marker_second ? marker0[65:33] : lower_second[32:0])  :
                                      (marker_first  ? marker0[32:0]  : lower_pair[32:0]);
    wire [32:0] half1 = second_half ? (marker_second ? marker1[65:33] : lower_second[65:33]) :
                                      (marker_first  ? marker1[32:0]  : lower_pair[98:66]);
    wire [32:0] half2 = second_half ? (marker_second ? marker2[65:33] : upper_pair[65:33])   :
                                      (marker_first  ? marker2[32:0]  : upper_pair[32:0]);
    wire [32:0] half3 = second_half ? (marker_second ? marker3[65:33] : upper_pair[131:99])  :
                                      (marker_first  ? marker3[32:0]  : upper_pair[98:66]);

    // ------------------------------------------------------------------------
    // Gearboxes
    // ------------------------------------------------------------------------
    shuf_port_tx_gearbox u_gearbox0 (
        .clk   (clk),
        .rst_n (rst_n),
        .fill  (slot[4:0]),
        .pause (pause),
        .half  (half0),
        .word  (tx_data0)
    );

    shuf_port_tx_gearbox u_gearbox1 (
        .clk   (clk),
        .rst_n (rst_n),
        .fill  (slot[4:0]),
        .pause (pause),
        .half  (half1),
        .word  (tx_data1)
    );

    shuf_port_tx_gearbox u_gearbox2 (
        .clk   (clk),
        .rst_n (rst_n),
        .fill  (slot[4:0]),
        .pause (pause),
        .half  (half2),
        .word  (tx_data2)
    );

    shuf_port_tx_gearbox u_gearbox3 (
        .clk   (clk),
        .rst_n (rst_n),
        .fill  (slot[4:0]),
        .pause (pause),
        .half  (half3),
        .word  (tx_data3)
    );

endmodule
