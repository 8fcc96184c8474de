module reciprocal_sqrt_tb;

    localparam integer PIVOTS = 50000;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        start = 1'b0;
    reg [22:0] pivot = 23'd0;
    wire       busy;
    wire       done;
    wire [23:0] root;

    always #1 clk = !clk;

    reciprocal_sqrt dut (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .pivot(pivot),
        .busy(busy),
        .done(done),
        .root(root)
    );

    // largest y with y * y * d <= 2^54
    function automatic [23:0] expected(input [22:0] d);
        reg [63:0] quotient;
        reg [63:0] result;
        begin
            quotient = (64'd1 << 54) / d;
            result = 64'd0;
            for (int b = 23; b >= 0; b--) begin
                if ((result | (64'd1 << b)) * (result | (64'd1 << b)) <= quotient)
                    result = result | (64'd1 << b);
            end
            expected = result[23:0];
        end
    endfunction

    // the pivot floor, the largest diagonal of the 4x4 job and the input's end come first
    function automatic [22:0] pick(input integer index);
        case (index)
            0: pick = 23'd256;
            1: pick = 23'd257;
            2: pick = 23'h3fffff;
            3: pick = 23'h400000;
            4: pick = 23'h7fffff;
            default: pick = (index % 3 == 0) ? 23'd256 + ($urandom % 65536) : 23'd256 + ($urandom % 23'h7fff00);
        endcase
    endfunction

    integer errors = 0;
    integer cycles = 0;
    integer slowest = 0;

    initial begin
        void'($urandom(7));
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        for (int index = 0; index < PIVOTS; index++) begin
            @(posedge clk);
            pivot = pick(index);
            start = 1'b1;
            @(posedge clk);
            start = 1'b0;
            cycles = 1;
            while (!done) begin
                @(posedge clk);
                cycles++;
                if (cycles > 64) begin
                    $display("BENCH FAIL no result for pivot %0d", pivot);
                    $finish;
                end
            end
            if (cycles > slowest) slowest = cycles;
            if (root !== expected(pivot)) begin
                errors++;
                if (errors <= 5) $display("pivot %0d gives %0d, expected %0d", pivot, root, expected(pivot));
            end
        end
        $display("reciprocal square root: %0d pivots, %0d wrong, %0d cycles from start to result", PIVOTS, errors,
                 slowest);
        if (errors == 0 && slowest == 18) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
