// ----------------------------------------------------------------------------
// shuf_regs.v  Configuration and status registers, core side
// ----------------------------------------------------------------------------
module shuf_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         handshake_rst_n,

    // ring node, held while the request is open
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [7:0]   request_address,
    input  wire [31:0]  request_data,
    output reg          acknowledge_toggle,
    output reg  [31:0]  acknowledge_data,

    // links
    output reg  [7:0]   cfg_link_enable,
    output reg  [7:0]   cfg_error_clear,
    input  wire [7:0]   stat_link_up,
    input  wire [7:0]   stat_aligned,
    input  wire [7:0]   stat_error,
    input  wire [7:0]   stat_crc_error,

    // router tables
    output wire [127:0] bounds,
    output wire [35:0]  destinations,

    // row counters
    input  wire         row_counted,
    input  wire         distinct_beat,
    input  wire         spill_beat
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_SCRATCH       = 8'h04;
    localparam [7:0] ADDR_LINK_ENABLE   = 8'h08;
    localparam [7:0] ADDR_LINK_STATUS   = 8'h0C;
    localparam [7:0] ADDR_LINK_ERROR    = 8'h10;
    localparam [7:0] ADDR_CRC_ERRORS    = 8'h14;
    localparam [7:0] ADDR_BOUND01       = 8'h18;
    localparam [7:0] ADDR_BOUND23       = 8'h1C;
    localparam [7:0] ADDR_BOUND45       = 8'h20;
    localparam [7:0] ADDR_BOUND67       = 8'h24;
    localparam [7:0] ADDR_DEST0         = 8'h28;
    localparam [7:0] ADDR_DEST1         = 8'h2C;
    localparam [7:0] ADDR_ROWS_IN       = 8'h30;
    localparam [7:0] ADDR_ROWS_DISTINCT = 8'h34;
    localparam [7:0] ADDR_ROWS_SPILL    = 8'h38;

    localparam [31:0] ID_VALUE = 32'h53485546;

    // ------------------------------------------------------------------------
    // Request from the ring domain
    // ------------------------------------------------------------------------
    wire request_synced;
    reg  request_seen;

    shuf_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    // The ring node holds address and data from its toggle until the
    // acknowledge returns, so they are stable when the toggle arrives here.
    // No access is taken in the edge at which a handshake reset clears the
    // toggles, so a write is applied only together with its acknowledge.
    wire access = handshake_rst_n & (request_synced ^ request_seen);
    wire write  = access & request_write;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg [31:0] scratch;
    reg [31:0] bound01;
    reg [31:0] bound23;
    reg [31:0] bound45;
    reg [31:0] bound67;
    reg [31:0] dest0;
    reg [3:0]  dest1;

    always @(posedge clk) begin
        if (!rst_n) begin
            scratch         <= 32'h00000000;
            cfg_link_enable <= 8'hFF;
            bound01         <= 32'h38E41C72;
            bound23         <= 32'h71C85556;
            bound45         <= 32'hAAAB8E39;
            bound67         <= 32'hE38FC71D;
            dest0           <= 32'h76543210;
            dest1           <= 4'h8;
        end else if (write) begin
            case (request_address)
                ADDR_SCRATCH:     scratch         <= request_data;
                ADDR_LINK_ENABLE: cfg_link_enable <= request_data[7:0];
                ADDR_BOUND01:     bound01         <= request_data;
                ADDR_BOUND23:     bound23         <= request_data;
                ADDR_BOUND45:     bound45         <= request_data;
                ADDR_BOUND67:     bound67         <= request_data;
                ADDR_DEST0:       dest0           <= request_data;
                ADDR_DEST1:       dest1           <= request_data[3:0];
                default:          ;
            endcase
        end
    end

    assign bounds       = {bound67, bound45, bound23, bound01};
    assign destinations = {dest1, dest0};

    // ------------------------------------------------------------------------
    // Link status
    // ------------------------------------------------------------------------
    reg [7:0] link_up;
    reg [7:0] link_aligned;
    reg [7:0] link_error;
    reg [7:0] crc_pulse;

    wire error_write = write & (request_address == ADDR_LINK_ERROR);
    wire crc_write   = write & (request_address == ADDR_CRC_ERRORS);

    always @(posedge clk) begin
        if (!rst_n) begin
            link_up         <= 8'h00;
            link_aligned    <= 8'h00;
            link_error      <= 8'h00;
            crc_pulse       <= 8'h00;
            cfg_error_clear <= 8'h00;
        end else begin
            link_up         <= stat_link_up;
            link_aligned    <= stat_aligned;
            link_error      <= stat_error;
            crc_pulse       <= stat_crc_error;
            cfg_error_clear <= error_write ? request_data[7:0] : 8'h00;
        end
    end

    // CRC error counts saturate at 15. A write clears them and keeps a pulse
    // of the same cycle.
    reg [31:0] crc_errors;

    integer link;

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_errors <= 32'd0;
        end else begin
            for (link = 0; link < 8; link = link + 1) begin
                if (crc_write)
                    crc_errors[4*link +: 4] <= {3'd0, crc_pulse[link]};
                else if (crc_pulse[link] && crc_errors[4*link +: 4] != 4'hF)
                    crc_errors[4*link +: 4] <= crc_errors[4*link +: 4] + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row counters
    // ------------------------------------------------------------------------
    reg        row_counted_seen;
    reg        distinct_seen;
    reg        spill_seen;
    reg [31:0] rows_in;
    reg [31:0] rows_distinct;
    reg [31:0] rows_spill;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_counted_seen <= 1'b0;
            distinct_seen    <= 1'b0;
            spill_seen       <= 1'b0;
            rows_in          <= 32'd0;
            rows_distinct    <= 32'd0;
            rows_spill       <= 32'd0;
        end else begin
            row_counted_seen <= row_counted;
            distinct_seen    <= distinct_beat;
            spill_seen       <= spill_beat;
            rows_in          <= rows_in + {31'd0, row_counted_seen};
            rows_distinct    <= rows_distinct + {31'd0, distinct_seen};
            rows_spill       <= rows_spill + {31'd0, spill_seen};
        end
    end

    // ------------------------------------------------------------------------
    // Read and acknowledge
    // ------------------------------------------------------------------------
    reg [31:0] read_value;

    always @(*) begin
        case (request_address)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_SCRATCH:       read_value = scratch;
            ADDR_LINK_ENABLE:   read_value = {24'd0, cfg_link_enable};
            ADDR_LINK_STATUS:   read_value = {16'd0, link_aligned, link_up};
            ADDR_LINK_ERROR:    read_value = {24'd0, link_error};
            ADDR_CRC_ERRORS:    read_value = crc_errors;
            ADDR_BOUND01:       read_value = bound01;
            ADDR_BOUND23:       read_value = bound23;
            ADDR_BOUND45:       read_value = bound45;
            ADDR_BOUND67:       read_value = bound67;
            ADDR_DEST0:         read_value = dest0;
            ADDR_DEST1:         read_value = {28'd0, dest1};
            ADDR_ROWS_IN:       read_value = rows_in;
            ADDR_ROWS_DISTINCT: read_value = rows_distinct;
            ADDR_ROWS_SPILL:    read_value = rows_spill;
            default:            read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!handshake_rst_n) begin
            request_seen       <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else if (access) begin
            request_seen       <= request_synced;
            acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // The data holds through a handshake reset. The reset reaches the two
    // sides by different paths, so the ring side can still take an
    // acknowledge after this side has been cleared, and must then copy the
    // value that was served.
    always @(posedge clk) begin
        if (access)
            acknowledge_data <= read_value;
    end

endmodule
