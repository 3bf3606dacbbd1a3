// ----------------------------------------------------------------------------
// shuf_reset.v  Reset synchronisers and core reset distribution
// ----------------------------------------------------------------------------
module shuf_reset #(
    parameter STAGES = 3
) (
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    output wire [7:0] port_rst_n,
    output wire [7:0] txbuf_rst_n,
    output wire [2:0] top_rst_n,
    output wire       ring_node_rst_n,
    output wire       ring_handshake_rst_n,
    output wire       core_handshake_rst_n
);

    // core reset, synchronised once
    wire core_synced;

    shuf_sync_reset u_sync_core (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst_n       (core_synced)
    );

    // Every copy runs through its own chain of equal length, so the partitions
    // and the top leave reset in the same cycle. The chains carry no reset of
    // their own because they span the strip. Each transmit buffer has a copy
    // of its own: one copy for all eight crossed 1,400 um of the strip and
    // missed the cycle by 154 ps at placement.
    wire [18:0] delivered;

    genvar copy;
    generate
        for (copy = 0; copy < 19; copy = copy + 1) begin : g_delivery
            reg [STAGES-1:0] chain;

            // Kept apart, because synthesis would merge the equal chains into
            // one that drives the whole strip.
            (* keep *)
            always @(posedge core_clk) begin
                chain <= {chain[STAGES-2:0], core_synced};
            end

            assign delivered[copy] = chain[STAGES-1];
        end
    endgenerate

    assign port_rst_n  = delivered[7:0];
    assign txbuf_rst_n = delivered[15:8];
    assign top_rst_n   = delivered[18:16];

    // ring node
    shuf_sync_reset u_sync_ring (
        .clk         (ring_clk),
        .rst_n_async (ring_rst_n),
        .rst_n       (ring_node_rst_n)
    );

    // register handshake, both sides from the union of both resets
    wire union_rst_n = core_rst_n & ring_rst_n;
    wire core_handshake_synced;

    shuf_sync_reset u_sync_ring_handshake (
        .clk         (ring_clk),
        .rst_n_async (union_rst_n),
        .rst_n       (ring_handshake_rst_n)
    );

    shuf_sync_reset u_sync_core_handshake (
        .clk         (core_clk),
        .rst_n_async (union_rst_n),
        .rst_n       (core_handshake_synced)
    );

    // The core side also waits for the registers behind it.
    assign core_handshake_rst_n = core_handshake_synced & delivered[17];

endmodule
