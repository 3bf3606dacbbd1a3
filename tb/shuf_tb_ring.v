// ----------------------------------------------------------------------------
// shuf_tb_ring.v  Register ring master and packet monitor
// ----------------------------------------------------------------------------
module shuf_tb_ring (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    output reg  [7:0] ring_in,
    input  wire [7:0] ring_out
);

    localparam LATENCY = 8;

    // ring_clk edge count, and the edge at which each byte was driven
    reg [31:0] edge_count;
    reg [31:0] sent_edge [0:255];
    reg [31:0] sent_count;
    reg [31:0] checked_count;

    // received packets
    reg [55:0] packet [0:63];
    reg [31:0] packet_wr;
    reg [31:0] packet_rd;
    reg [55:0] assembling;
    integer    byte_index;

    reg [31:0] errors;
    reg        reset_seen;
    integer    reset_edges;
    reg        check_latency;
    integer    in_index;

    initial begin
        ring_in = 8'h00;
        edge_count = 32'd0;
        sent_count = 32'd0;
        checked_count = 32'd0;
        packet_wr = 32'd0;
        packet_rd = 32'd0;
        assembling = 56'd0;
        byte_index = 0;
        errors = 32'd0;
        reset_seen = 1'b0;
        reset_edges = 0;
        check_latency = 1'b1;
        in_index = 0;
    end

    task report(input string text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t ring: %0s", $time, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------
    // Every byte leaves 8 cycles after it entered: a header that the node
    // takes at one edge is seen on ring_out at the eighth edge after it.

    always @(posedge ring_clk) begin
        edge_count <= edge_count + 1;
        if (!ring_rst_n) begin
            in_index = 0;
        end else if (in_index != 0) begin
            in_index = in_index == 6 ? 0 : in_index + 1;
        end else if (ring_in[7]) begin
            in_index = 1;
            sent_edge[sent_count % 256] = edge_count;
            sent_count = sent_count + 1;
        end
        if (!ring_rst_n) begin
            reset_edges = reset_edges + 1;
            reset_seen = 1'b1;
            if (reset_edges > 3 && ring_out != 8'h00)
                report("ring_out not idle during a ring reset");
            byte_index = 0;
            checked_count = sent_count;
        end else begin
            reset_edges = 0;
            if (byte_index == 0 && ring_out[7] && checked_count != sent_count) begin
                if (check_latency && !reset_seen && edge_count - sent_edge[checked_count % 256] != LATENCY) begin
                    report("packet does not leave the node 8 ring cycles after it entered");
                    if (errors <= 10)
                        $display("INFO %0t packet header sampled %0d edges after it was driven, expected %0d",
                                 $time, edge_count - sent_edge[checked_count % 256], LATENCY);
                end
                checked_count = checked_count + 1;
            end
            if (checked_count != sent_count && edge_count - sent_edge[checked_count % 256] > LATENCY + 8) begin
                if (!reset_seen)
                    report("request did not leave the node");
                checked_count = checked_count + 1;
            end
            if (byte_index == 0) begin
                if (ring_out[7]) begin
                    assembling = {ring_out, 48'd0};
                    byte_index = 1;
                end
            end else begin
                assembling[8*(6-byte_index) +: 8] = ring_out;
                byte_index = byte_index + 1;
                if (byte_index == 7) begin
                    packet[packet_wr % 64] = assembling;
                    packet_wr = packet_wr + 1;
                    byte_index = 0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Send one packet of seven bytes
    // ------------------------------------------------------------------------
    task send_packet(input [55:0] bytes);
        integer i;
        begin
            // bytes change on the falling edge, away from the edge that
            // takes them
            for (i = 6; i >= 0; i = i - 1) begin
                @(posedge ring_clk);
                @(negedge ring_clk);
                ring_in <= bytes[8*i +: 8];
            end
            @(posedge ring_clk);
            @(negedge ring_clk);
            ring_in <= 8'h00;
        end
    endtask

    // ------------------------------------------------------------------------
    // Two packets back to back, with no idle byte between them
    // ------------------------------------------------------------------------
    task send_two(input [111:0] bytes);
        integer i;
        begin
            for (i = 13; i >= 0; i = i - 1) begin
                @(posedge ring_clk);
                @(negedge ring_clk);
                ring_in <= bytes[8*i +: 8];
            end
            @(posedge ring_clk);
            @(negedge ring_clk);
            ring_in <= 8'h00;
        end
    endtask

    // Two accesses with hop count zero back to back. status 0xFF means that
    // no response came back.
    task access_two(input write0, input [7:0] address0, input [31:0] wdata0,
                    input write1, input [7:0] address1, input [31:0] wdata1,
                    output [7:0] status0, output [31:0] rdata0,
                    output [7:0] status1, output [31:0] rdata1);
        integer wait_edges;
        reg [55:0] response;
        begin
            packet_rd = packet_wr;
            reset_seen = 1'b0;
            send_two({1'b1, write0, 1'b0, 5'd0, address0, wdata0, 8'h00,
                      1'b1, write1, 1'b0, 5'd0, address1, wdata1, 8'h00});
            wait_edges = 0;
            while (packet_wr - packet_rd < 2 && wait_edges < 24) begin
                @(posedge ring_clk);
                wait_edges = wait_edges + 1;
            end
            status0 = 8'hFF;
            rdata0 = 32'd0;
            status1 = 8'hFF;
            rdata1 = 32'd0;
            if (packet_wr != packet_rd) begin
                response = packet[packet_rd % 64];
                packet_rd = packet_rd + 1;
                status0 = response[7:0];
                rdata0 = response[39:8];
                if (response[55:53] != {1'b1, write0, 1'b1} || response[47:40] != address0)
                    report("first of two responses does not match its request");
            end
            if (packet_wr != packet_rd) begin
                response = packet[packet_rd % 64];
                packet_rd = packet_rd + 1;
                status1 = response[7:0];
                rdata1 = response[39:8];
                if (response[55:53] != {1'b1, write1, 1'b1} || response[47:40] != address1)
                    report("second of two responses does not match its request");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // One register access with hop count zero
    // ------------------------------------------------------------------------
    // status 0xFF means that no response came back.
    task access(input write, input [7:0] address, input [31:0] wdata,
                output [7:0] status, output [31:0] rdata);
        integer wait_edges;
        reg [55:0] response;
        begin
            packet_rd = packet_wr;
            reset_seen = 1'b0;
            send_packet({1'b1, write, 1'b0, 5'd0, address, wdata, 8'h00});
            wait_edges = 0;
            while (packet_rd == packet_wr && wait_edges < 24) begin
                @(posedge ring_clk);
                wait_edges = wait_edges + 1;
            end
            if (packet_rd == packet_wr) begin
                status = 8'hFF;
                rdata = 32'd0;
            end else begin
                response = packet[packet_rd % 64];
                packet_rd = packet_rd + 1;
                status = response[7:0];
                rdata = response[39:8];
                if (response[55:53] != {1'b1, write, 1'b1})
                    report("response header does not match the request");
                if (response[47:40] != address)
                    report("response address does not match the request");
                if (write && status == 8'h01 && rdata != wdata)
                    report("write response does not carry its own data");
            end
        end
    endtask

endmodule
