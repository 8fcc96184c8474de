module matched_filter (
    input  wire         clk,
    input  wire [63:0]  sample,
    input  wire         reverse,
    input  wire [215:0] burst_g,
    input  wire [4:0]   burst_shift,
    output reg  [55:0]  correlation
);

    reg [419:0] window;
    reg [335:0] taps;
    reg [4:0]   amount;
    reg [263:0] partial;
    reg [99:0]  rotation;
    reg [103:0] coordinate;

    // each complex product takes three real ones, with c(a - b) shared by the real part
    // c(a - b) + b(c + d) and the imaginary part c(a - b) + a(d - c)
    wire [69:0] word;
    wire [335:0] prepared;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : inputs
            wire signed [10:0] value_real = sample[32 * c +: 11];
            wire signed [10:0] value_imag = sample[32 * c + 16 +: 11];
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
    always @(posedge clk) begin
        taps <= prepared;
        amount <= (burst_shift > 5'd26) ? 5'd26 : burst_shift;
    end

    // six words, the newest last on the right half and first on the left
    always @(posedge clk) begin
        if (reverse) begin
            window <= {window[349:0], word};
        end else begin
            window <= {word, window[419:70]};
        end
    end

    // products, in groups of three delays
    genvar h;
    genvar t;
    generate
        for (c = 0; c < 2; c = c + 1) begin : components
            for (h = 0; h < 2; h = h + 1) begin : halves
                wire [87:0] chain_common;
                wire [87:0] chain_real;
                wire [87:0] chain_imag;
                assign chain_common[21:0] = 22'd0;
                assign chain_real[21:0] = 22'd0;
                assign chain_imag[21:0] = 22'd0;
                for (t = 0; t < 3; t = t + 1) begin : delays
                    localparam integer tap = 6 * c + 3 * h + t;
                    localparam integer place = 70 * (3 * h + t) + 35 * c;
                    wire signed [8:0]  tap_real = taps[28 * tap +: 9];
                    wire signed [8:0]  tap_imag = taps[28 * tap + 9 +: 9];
                    wire signed [9:0]  spread = taps[28 * tap + 18 +: 10];
                    wire signed [10:0] value_real = window[place +: 11];
                    wire signed [11:0] plus = window[place + 11 +: 12];
                    wire signed [11:0] minus = window[place + 23 +: 12];
                    wire signed [21:0] previous_common = chain_common[22 * t +: 22];
                    wire signed [21:0] previous_real = chain_real[22 * t +: 22];
                    wire signed [21:0] previous_imag = chain_imag[22 * t +: 22];
                    wire signed [21:0] next_common = previous_common + value_real * spread;
                    wire signed [21:0] next_real = previous_real + tap_imag * plus;
                    wire signed [21:0] next_imag = previous_imag + tap_real * minus;
                    assign chain_common[22 * t + 22 +: 22] = next_common;
                    assign chain_real[22 * t + 22 +: 22] = next_real;
                    assign chain_imag[22 * t + 22 +: 22] = next_imag;
                end

                always @(posedge clk) begin
                    partial[66 * (2 * c + h) +: 22] <= chain_common[87:66];
                    partial[66 * (2 * c + h) + 22 +: 22] <= chain_real[87:66];
                    partial[66 * (2 * c + h) + 44 +: 22] <= chain_imag[87:66];
                end
            end
        end
    endgenerate

    // negated rotation inputs
    wire signed [21:0] common_0 = partial[21:0];
    wire signed [21:0] real_0 = partial[43:22];
    wire signed [21:0] imag_0 = partial[65:44];
    wire signed [21:0] common_1 = partial[87:66];
    wire signed [21:0] real_1 = partial[109:88];
    wire signed [21:0] imag_1 = partial[131:110];
    wire signed [21:0] common_2 = partial[153:132];
    wire signed [21:0] real_2 = partial[175:154];
    wire signed [21:0] imag_2 = partial[197:176];
    wire signed [21:0] common_3 = partial[219:198];
    wire signed [21:0] real_3 = partial[241:220];
    wire signed [21:0] imag_3 = partial[263:242];
    wire signed [24:0] total_common = common_0 + common_1 + common_2 + common_3;
    wire signed [24:0] total_real = total_common + real_0 + real_1 + real_2 + real_3;
    wire signed [24:0] total_imag = total_common + imag_0 + imag_1 + imag_2 + imag_3;
    wire signed [24:0] negated_real = -total_real;
    wire signed [24:0] negated_plus = -(total_real + total_imag);
    wire signed [24:0] negated_imag = -total_imag;
    wire signed [24:0] negated_minus = total_real - total_imag;

    always @(posedge clk) begin
        rotation[24:0] <= negated_real;
        rotation[49:25] <= negated_plus;
        rotation[74:50] <= negated_imag;
        rotation[99:75] <= negated_minus;
    end

    // diagonals
    wire signed [24:0] plus = rotation[49:25];
    wire signed [24:0] minus = rotation[99:75];
    wire signed [41:0] scaled_plus = plus * 42'sd46341;
    wire signed [41:0] scaled_minus = minus * 42'sd46341;
    wire signed [41:0] bias_plus = scaled_plus[41] ? 42'sd16383 : 42'sd16384;
    wire signed [41:0] bias_minus = scaled_minus[41] ? 42'sd16383 : 42'sd16384;
    wire signed [41:0] rounded_plus = (scaled_plus + bias_plus) >>> 15;
    wire signed [41:0] rounded_minus = (scaled_minus + bias_minus) >>> 15;

    always @(posedge clk) begin
        coordinate[25:0] <= {rotation[24:0], 1'b0};
        coordinate[51:26] <= rounded_plus[25:0];
        coordinate[77:52] <= {rotation[74:50], 1'b0};
        coordinate[103:78] <= rounded_minus[25:0];
    end

    // metric scale and clamp
    wire [26:0] half = (27'd1 << amount) >> 1;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : coordinates
            wire signed [26:0] extended = {coordinate[26 * j + 25], coordinate[26 * j +: 26]};
            wire signed [26:0] bias = (coordinate[26 * j + 25] && amount != 5'd0) ? half - 27'd1 : half;
            wire signed [26:0] rounded = (extended + bias) >>> amount;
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
