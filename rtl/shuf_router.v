// ----------------------------------------------------------------------------
// shuf_router.v  Range router and east-west router bus
// ----------------------------------------------------------------------------
module shuf_router (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] bounds,
    input  wire [35:0]  destinations,

    // cycle 2
    input  wire [15:0]  route,

    // cycle 3
    input  wire         row_valid,
    input  wire         row_marker,
    input  wire [127:0] row_data,

    // cycle 4
    input  wire         repeat_found,
    output reg  [127:0] decided_row,

    // cycle 5
    output reg          local_valid,
    output reg  [127:0] local_data,

    // cycle 6 and 7
    output wire [7:0]   buffer_write,
    output reg  [127:0] west_data,
    output reg  [127:0] east_data
);

    // ------------------------------------------------------------------------
    // Cycle 3: range compare
    // ------------------------------------------------------------------------
    reg [7:0] at_least;

    integer bound;

    always @(posedge clk) begin
        for (bound = 0; bound < 8; bound = bound + 1)
            at_least[bound] <= bounds[16*bound +: 16] <= route;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: destination
    // ------------------------------------------------------------------------
    wire [3:0] range = {3'd0, at_least[0]} + {3'd0, at_least[1]}
                     + {3'd0, at_least[2]} + {3'd0, at_least[3]}
                     + {3'd0, at_least[4]} + {3'd0, at_least[5]}
                     + {3'd0, at_least[6]} + {3'd0, at_least[7]};

    wire [3:0] destination = destinations[4*range +: 4];

    reg       valid4;
    reg       marker4;
    reg       local4;
    reg [2:0] link4;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid4  <= 1'b0;
            marker4 <= 1'b0;
        end else begin
            valid4  <= row_valid;
            marker4 <= row_marker;
        end
        if (row_valid) begin
            local4      <= destination[3];
            link4       <= destination[2:0];
            decided_row <= row_data;
        end
    end

    // A repeat is dropped here. An end marker goes to all nine destinations.
    wire keep4    = valid4 & (marker4 | ~repeat_found);
    wire to_local = keep4 & (marker4 | local4);
    wire west     = keep4 & (marker4 | (~local4 & ~link4[2]));
    wire east     = keep4 & (marker4 | (~local4 & link4[2]));

    wire [3:0] side_select = marker4 ? 4'hF : (4'd1 << link4[1:0]);

    // ------------------------------------------------------------------------
    // Cycle 5: local merge input, first bus stage
    // ------------------------------------------------------------------------
    reg         west_valid5;
    reg [3:0]   west_select5;
    reg [127:0] west_data5;
    reg         east_valid5;
    reg [3:0]   east_select5;
    reg [127:0] east_data5;

    always @(posedge clk) begin
        if (!rst_n) begin
            local_valid <= 1'b0;
            west_valid5 <= 1'b0;
            east_valid5 <= 1'b0;
        end else begin
            local_valid <= to_local;
            west_valid5 <= west;
            east_valid5 <= east;
        end
        west_select5 <= side_select;
        east_select5 <= side_select;
        if (to_local)
            local_data <= decided_row;
        if (west)
            west_data5 <= decided_row;
        if (east)
            east_data5 <= decided_row;
    end

    // ------------------------------------------------------------------------
    // Cycle 6: second bus stage, buffer write decided
    // ------------------------------------------------------------------------
    reg         west_valid6;
    reg [3:0]   west_select6;
    reg [127:0] west_data6;
    reg         east_valid6;
    reg [3:0]   east_select6;
    reg [127:0] east_data6;

    always @(posedge clk) begin
        if (!rst_n) begin
            west_valid6 <= 1'b0;
            east_valid6 <= 1'b0;
        end else begin
            west_valid6 <= west_valid5;
            east_valid6 <= east_valid5;
        end
        west_select6 <= west_select5;
        east_select6 <= east_select5;
        if (west_valid5)
            west_data6 <= west_data5;
        if (east_valid5)
            east_data6 <= east_data5;
    end

    assign buffer_write[3:0] = {4{west_valid6}} & west_select6;
    assign buffer_write[7:4] = {4{east_valid6}} & east_select6;

    // ------------------------------------------------------------------------
    // Cycle 7: last bus stage, drives the write data of four buffers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (west_valid6)
            west_data <= west_data6;
        if (east_valid6)
            east_data <= east_data6;
    end

endmodule
