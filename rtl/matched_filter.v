module matched_filter (
    input  wire         clk,
    input  wire [63:0]  sample,
    input  wire         reverse,
    input  wire [215:0] burst_g,
    input  wire [4:0]   burst_shift,
    output reg  [55:0]  correlation
);

    reg [43:0]  captured;
    reg         captured_reverse;
    reg [419:0] window;
    reg [335:0] taps;
    reg [4:0]   amount;
    reg [26:0]  half;
    reg [527:0] product;
    reg [49:0]  total;
    reg [99:0]  rotation;
    reg [32:0]  high_plus;
    reg [32:0]  high_minus;
    reg [27:0]  low_plus;
    reg [27:0]  low_minus;
    reg [49:0]  axis;
    reg [103:0] coordinate;
    reg [107:0] biased;

    // the read data is captured with no logic in front, as it comes from the other side of the core
    always @(posedge clk) begin
        captured <= {sample[58:48], sample[42:32], sample[26:16], sample[10:0]};
        captured_reverse <= reverse;
    end

    // each complex product takes three real ones, with c(a - b) shared by the real part
    // c(a - b) + b(c + d) and the imaginary part c(a - b) + a(d - c)
    wire [69:0] word;
    wire [335:0] prepared;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : inputs
            wire signed [10:0] value_real = captured[22 * c +: 11];
            wire signed [10:0] value_imag = captured[22 * c + 11 +: 11];
            wire signed [11:0] plus = value_real + value_imag;
            wire signed [11:0] minus = value_imag - value_real;
            assign word[35 * c +: 35] = {minus, plus, value_real};
        end
    endgenerate

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : coefficients
            wire signed [8:0] tap_real = burst_g[18 * k +: 9];
            wire signed [8:0] tap_imag = burst_g[18 * k + 9 +: 9];
            wire signed [9:0] spread = tap_real - tap_imag;
            assign prepared[28 * k +: 28] = {spread, tap_imag, tap_real};
        end
    endgenerate

    // burst parameters
    wire [4:0] limited = (burst_shift > 5'd26) ? 5'd26 : burst_shift;

    always @(posedge clk) begin
        taps <= prepared;
        amount <= limited;
        half <= (27'd1 << limited) >> 1;
    end

    // six words, the newest last on the right half and first on the left
    always @(posedge clk) begin
        if (captured_reverse) begin
            window <= {window[349:0], word};
        end else begin
            window <= {word, window[419:70]};
        end
    end

    // one complex product per tap
    genvar d;
    generate
        for (c = 0; c < 2; c = c + 1) begin : components
            for (d = 0; d < 6; d = d + 1) begin : delays
                localparam integer tap = 6 * c + d;
                localparam integer place = 70 * d + 35 * c;
                wire signed [8:0]  tap_real = taps[28 * tap +: 9];
                wire signed [8:0]  tap_imag = taps[28 * tap + 9 +: 9];
                wire signed [9:0]  spread = taps[28 * tap + 18 +: 10];
                wire signed [10:0] value_real = window[place +: 11];
                wire signed [11:0] plus = window[place + 11 +: 12];
                wire signed [11:0] minus = window[place + 23 +: 12];
                wire signed [21:0] common = value_real * spread;
                wire signed [21:0] product_real = common + tap_imag * plus;
                wire signed [21:0] product_imag = common + tap_real * minus;

                always @(posedge clk) begin
                    product[44 * tap +: 22] <= product_real;
                    product[44 * tap + 22 +: 22] <= product_imag;
                end
            end
        end
    endgenerate

    // sums over the twelve taps
    reg signed [24:0] sum_real;
    reg signed [24:0] sum_imag;
    integer n;

    always @(*) begin
        sum_real = 25'sd0;
        sum_imag = 25'sd0;
        for (n = 0; n < 12; n = n + 1) begin
            sum_real = sum_real + {{3{product[44 * n + 21]}}, product[44 * n +: 22]};
            sum_imag = sum_imag + {{3{product[44 * n + 43]}}, product[44 * n + 22 +: 22]};
        end
    end

    always @(posedge clk) begin
        total <= {sum_imag, sum_real};
    end

    // negated rotation inputs
    wire signed [24:0] total_real = total[24:0];
    wire signed [24:0] total_imag = total[49:25];

    always @(posedge clk) begin
        rotation[24:0] <= -total_real;
        rotation[49:25] <= -(total_real + total_imag);
        rotation[74:50] <= -total_imag;
        rotation[99:75] <= total_real - total_imag;
    end

    // diagonals, with 46341 split as 181 * 256 + 5 and the rounding bias in the low part
    wire signed [24:0] plus = rotation[49:25];
    wire signed [24:0] minus = rotation[99:75];
    wire signed [27:0] bias_plus = plus[24] ? 28'sd16383 : 28'sd16384;
    wire signed [27:0] bias_minus = minus[24] ? 28'sd16383 : 28'sd16384;

    always @(posedge clk) begin
        high_plus <= plus * 33'sd181;
        high_minus <= minus * 33'sd181;
        low_plus <= plus * 28'sd5 + bias_plus;
        low_minus <= minus * 28'sd5 + bias_minus;
        axis <= {rotation[74:50], rotation[24:0]};
    end

    wire signed [41:0] scaled_plus = {high_plus, 8'd0} + {{14{low_plus[27]}}, low_plus};
    wire signed [41:0] scaled_minus = {high_minus, 8'd0} + {{14{low_minus[27]}}, low_minus};

    always @(posedge clk) begin
        coordinate[25:0] <= {axis[24:0], 1'b0};
        coordinate[51:26] <= scaled_plus[40:15];
        coordinate[77:52] <= {axis[49:25], 1'b0};
        coordinate[103:78] <= scaled_minus[40:15];
    end

    // metric scale and clamp, with the rounding bias added ahead of the shift
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : coordinates
            wire signed [26:0] extended = {coordinate[26 * j + 25], coordinate[26 * j +: 26]};
            wire signed [26:0] bias = (coordinate[26 * j + 25] && amount != 5'd0) ? half - 27'd1 : half;

            always @(posedge clk) begin
                biased[27 * j +: 27] <= extended + bias;
            end

            wire signed [26:0] sum = biased[27 * j +: 27];
            wire signed [26:0] rounded = sum >>> amount;
            wire high = !rounded[26] && rounded[25:13] != 13'd0;
            wire low = rounded[26] && rounded[25:13] != 13'h1fff;

            always @(posedge clk) begin
                if (high) begin
                    correlation[14 * j +: 14] <= 14'h1fff;
                end else if (low) begin
                    correlation[14 * j +: 14] <= 14'h2000;
                end else begin
                    correlation[14 * j +: 14] <= rounded[13:0];
                end
            end
        end
    endgenerate

endmodule
