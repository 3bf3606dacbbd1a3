// ----------------------------------------------------------------------------
// shuf_port_link.v  Link state, bring-up and peer credit limit
// ----------------------------------------------------------------------------
module shuf_port_link (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_link_enable,
    input  wire        rx_aligned,
    input  wire        rx_in_reset,
    input  wire        tx_in_reset,
    input  wire        rx_protocol_error,

    input  wire        rx_status_valid,
    input  wire [1:0]  rx_status_state,
    input  wire [15:0] rx_status_limit,

    output reg         link_up,
    output wire        link_up_next,
    output reg         link_restart,
    output reg         state_aligned,
    output reg  [15:0] peer_limit,
    output reg         peer_limit_valid
);

    localparam [1:0] STATE_DOWN    = 2'd0;
    localparam [1:0] STATE_ALIGNED = 2'd1;
    localparam [1:0] STATE_UP      = 2'd2;

    // Peer status decode
    wire status_down     = rx_status_valid & ((rx_status_state == STATE_DOWN) | (rx_status_state == 2'd3));
    wire status_restart  = rx_status_valid & ((rx_status_state == STATE_DOWN) | (rx_status_state == STATE_ALIGNED));
    wire status_up       = rx_status_valid & (rx_status_state == STATE_UP);
    wire status_ready    = (rx_status_state == STATE_ALIGNED) | (rx_status_state == STATE_UP);

    // Conditions that hold the link down
    wire hold_down = ~cfg_link_enable | ~rx_aligned | rx_in_reset | tx_in_reset;

    reg  [6:0] down_cycles;
    reg        peer_restarted;
    reg        peer_ready;

    wire wait_done = down_cycles[6];

    // A peer that is up keeps sending aligned blocks until it has seen ours, so
    // only a down (or unused) state takes an up link down; otherwise bring-up
    // would never settle.
    wire go_down = link_up & (hold_down | rx_protocol_error | status_down);
    wire go_up   = ~link_up & ~hold_down & wait_done & peer_restarted & peer_ready;

    assign link_up_next = link_up ? ~go_down : go_up;

    // Link state
    always @(posedge clk) begin
        if (!rst_n) begin
            link_up       <= 1'b0;
            link_restart  <= 1'b0;
            state_aligned <= 1'b0;
        end else begin
            link_up       <= link_up_next;
            link_restart  <= go_up;
            state_aligned <= link_up_next | (~link_up & ~hold_down & wait_done);
        end
    end

    // Minimum time down, counted with the transmit side running
    always @(posedge clk) begin
        if (!rst_n)
            down_cycles <= 7'd0;
        else if (link_up | tx_in_reset)
            down_cycles <= 7'd0;
        else if (!wait_done)
            down_cycles <= down_cycles + 7'd1;
    end

    // Peer status since going down
    always @(posedge clk) begin
        if (!rst_n) begin
            peer_restarted <= 1'b0;
            peer_ready     <= 1'b0;
        end else if (link_up) begin
            peer_restarted <= 1'b0;
            peer_ready     <= 1'b0;
        end else begin
            if (status_restart)
                peer_restarted <= 1'b1;
            if (status_restart | (rx_status_valid & peer_restarted))
                peer_ready <= status_ready;
        end
    end

    // Peer limit, from up status blocks of this session only
    always @(posedge clk) begin
        if (!rst_n) begin
            peer_limit       <= 16'd0;
            peer_limit_valid <= 1'b0;
        end else begin
            if (link_up & status_up)
                peer_limit <= rx_status_limit;
            peer_limit_valid <= link_up_next & (peer_limit_valid | (link_up & status_up));
        end
    end

endmodule
