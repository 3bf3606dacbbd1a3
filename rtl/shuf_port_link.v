// ----------------------------------------------------------------------------
// shuf_port_link.v  Link state, epochs, bring-up and peer credit limit
// ----------------------------------------------------------------------------
module shuf_port_link (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_link_enable,
    input  wire        rx_aligned,
    input  wire        rx_in_reset,
    input  wire        tx_in_reset,
    input  wire        rx_protocol_error,
    input  wire        markers_missing,

    input  wire        rx_status_valid,
    input  wire [1:0]  rx_status_state,
    input  wire [15:0] rx_status_limit,
    input  wire [3:0]  rx_status_epoch,
    input  wire [3:0]  rx_status_echo,

    output wire        link_up,
    output wire        link_up_next,
    output reg         link_restart,
    output reg  [1:0]  state,
    output reg  [3:0]  epoch,
    output reg  [3:0]  peer_epoch,
    output reg  [3:0]  session_epoch,
    output reg         session_lost,
    output reg  [15:0] peer_limit,
    output reg         peer_limit_valid
);

    localparam [1:0] STATE_DOWN    = 2'd0;
    localparam [1:0] STATE_ALIGNED = 2'd1;
    localparam [1:0] STATE_UP      = 2'd2;

    // ------------------------------------------------------------------------
    // Peer status
    // ------------------------------------------------------------------------
    wire status_down    = rx_status_valid && (rx_status_state == STATE_DOWN || rx_status_state == 2'd3);
    wire status_ready   = rx_status_valid && (rx_status_state == STATE_ALIGNED || rx_status_state == STATE_UP);
    wire status_heard   = rx_status_echo == epoch;
    wire status_session = rx_status_epoch == session_epoch;
    wire status_take    = rx_status_valid && rx_status_state == STATE_UP && status_session && status_heard;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg  [6:0] down_cycles;
    reg  [8:0] silent_cycles;

    wire hold_down = !cfg_link_enable || !rx_aligned || rx_in_reset || tx_in_reset;
    wire wait_done = down_cycles[6];
    wire timeout   = silent_cycles[8];

    wire up_lost   = hold_down || rx_protocol_error || status_down || timeout
                     || (rx_status_valid && !status_session);
    wire go_down   = (state == STATE_UP && up_lost) || (state == STATE_ALIGNED && hold_down);
    wire go_ready  = state == STATE_DOWN && !hold_down && wait_done;
    wire go_up     = state == STATE_ALIGNED && !hold_down && status_ready && status_heard && !markers_missing;

    assign link_up      = state == STATE_UP;
    assign link_up_next = link_up ? !go_down : go_up;

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= STATE_DOWN;
            epoch         <= 4'd0;
            session_epoch <= 4'd0;
            link_restart  <= 1'b0;
            session_lost  <= 1'b0;
        end else begin
            link_restart <= go_up;
            session_lost <= state == STATE_UP && up_lost;
            if (go_down) begin
                state <= STATE_DOWN;
                epoch <= epoch + 4'd1;
            end else if (go_ready) begin
                state <= STATE_ALIGNED;
            end else if (go_up) begin
                state         <= STATE_UP;
                session_epoch <= rx_status_epoch;
            end
        end
    end

    // Every good status block gives the epoch that the next ones echo
    always @(posedge clk) begin
        if (!rst_n)
            peer_epoch <= 4'd0;
        else if (rx_status_valid)
            peer_epoch <= rx_status_epoch;
    end

    // Minimum time down, counted with the transmit side running
    always @(posedge clk) begin
        if (!rst_n)
            down_cycles <= 7'd0;
        else if (state != STATE_DOWN || tx_in_reset)
            down_cycles <= 7'd0;
        else if (!wait_done)
            down_cycles <= down_cycles + 7'd1;
    end

    // Cycles since the last good status block while up
    always @(posedge clk) begin
        if (!rst_n)
            silent_cycles <= 9'd0;
        else if (state != STATE_UP || rx_status_valid)
            silent_cycles <= 9'd0;
        else if (!timeout)
            silent_cycles <= silent_cycles + 9'd1;
    end

    // Peer limit, from status blocks of this session only
    always @(posedge clk) begin
        if (!rst_n) begin
            peer_limit       <= 16'd0;
            peer_limit_valid <= 1'b0;
        end else begin
            if (link_up && status_take)
                peer_limit <= rx_status_limit;
            peer_limit_valid <= link_up_next && (peer_limit_valid || (link_up && status_take));
        end
    end

endmodule
