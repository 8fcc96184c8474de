module edge_table #(
    parameter states = 4
) (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         fill,
    input  wire [5:0]   entry,
    input  wire         gmsk,
    input  wire [179:0] edge_terms,
    output wire [703:0] table_entries
);

    localparam N = states;

    // coordinate a of table t, with C_(a + 4) = -C_a
    function signed [15:0] coordinate;
        input [179:0] entries;
        input integer t;
        input [2:0] a;
        reg [14:0] field;
        reg signed [15:0] value;
        begin
            field = entries[15 * (4 * t + {30'd0, a[1:0]}) +: 15];
            value = {field[14], field};
            coordinate = a[2] ? -value : value;
        end
    endfunction

    // row r holds the terms of the previous symbol r (2r for 4-state gmsk), column m the newest symbol m
    wire [2:0] row = entry[5:3];
    wire [2:0] column = entry[2:0];
    wire [2:0] previous = (N == 4 && gmsk) ? {row[1:0], 1'b0} : row;

    wire signed [15:0] newest = coordinate(edge_terms, 0, column);
    wire signed [15:0] older = coordinate(edge_terms, 1, previous);
    wire signed [15:0] pair = coordinate(edge_terms, 2, column - previous);
    wire signed [17:0] total = {{2{newest[15]}}, newest} + {{2{older[15]}}, older} + {{2{pair[15]}}, pair};
    wire [10:0] term = total > 18'sd1023 ? 11'd1023 : total < -18'sd1024 ? 11'd1024 : total[10:0];

    // the table is filled once a burst, newest entry at the bottom, and holds while the clock is gated
    wire table_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(fill),
        .test_mode(test_mode),
        .gated_clk(table_clk)
    );

    reg [703:0] entries;

    always @(posedge table_clk) begin
        entries <= {entries[692:0], term};
    end

    assign table_entries = entries;

endmodule
