module prefix_adder #(
    parameter width = 14
) (
    input  wire [width - 1:0] a,
    input  wire [width - 1:0] b,
    input  wire               carry_in,
    output wire [width - 1:0] sum
);

    localparam levels = $clog2(width);

    wire [width - 1:0] half = a ^ b;
    wire [width * (levels + 1) - 1:0] group_generate;
    wire [width * (levels + 1) - 1:0] group_propagate;

    // the carry-in enters as bit 0's generate
    assign group_generate[width - 1:0] = (a & b) | {{(width - 1){1'b0}}, half[0] & carry_in};
    assign group_propagate[width - 1:0] = half;

    // sklansky tree, log2(width) levels
    genvar level;
    genvar column;
    generate
        for (level = 0; level < levels; level = level + 1) begin : tree
            for (column = 0; column < width; column = column + 1) begin : columns
                localparam integer here = width * level + column;
                localparam integer there = width * (level + 1) + column;
                localparam integer partner = width * level + ((column >> (level + 1)) << (level + 1)) + (1 << level) - 1;
                if ((column >> level) & 1) begin : merge
                    assign group_generate[there] = group_generate[here] | (group_propagate[here] & group_generate[partner]);
                    assign group_propagate[there] = group_propagate[here] & group_propagate[partner];
                end else begin : pass
                    assign group_generate[there] = group_generate[here];
                    assign group_propagate[there] = group_propagate[here];
                end
            end
        end
    endgenerate

    wire [width - 1:0] carries = {group_generate[width * levels +: width - 1], carry_in};

    assign sum = half ^ carries;

endmodule
