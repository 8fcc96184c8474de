// cross-products and tail powers of the whitened taps, each value as its valid bit rises
module cross_check (
    input wire         clk,
    input wire         rst_n,
    input wire         whitened_valid,
    input wire         whitened_ready,
    input wire [215:0] whitened_g,
    input wire [5:0]   products_valid,
    input wire [275:0] products,
    input wire [4:0]   products_shift,
    input wire [39:0]  products_cross,
    input wire [37:0]  products_tail
);

    longint expected_real [0:5];
    longint expected_imag [0:5];
    longint expected_cross_real;
    longint expected_cross_imag;
    longint expected_tail [4:5];
    int     expected_shift;
    int     since_start;
    int     bursts;
    bit     armed;
    logic [5:0]   valid_before;
    logic [275:0] products_before;
    logic [39:0]  cross_before;
    logic [37:0]  tail_before;
    logic [4:0]   shift_before;

    function automatic longint part(input logic [215:0] g, input int c, input int k, input int imag);
        logic signed [8:0] value;
        value = g[18 * (6 * c + k) + 9 * imag +: 9];
        return longint'(value);
    endfunction

    function automatic longint lag_part(input int l, input int imag);
        logic signed [22:0] value;
        value = products[46 * l + 23 * imag +: 23];
        return longint'(value);
    endfunction

    // s0, s_1 to s_5, the squares of g_4 and g_5, the tail cross term and r
    task automatic reference(input logic [215:0] g);
        longint ar, ai, br, bi;
        int bitlen;
        for (int k = 4; k < 6; k++) begin
            expected_tail[k] = 0;
            for (int c = 0; c < 2; c++)
                expected_tail[k] += part(g, c, k, 0) * part(g, c, k, 0) + part(g, c, k, 1) * part(g, c, k, 1);
        end
        for (int l = 0; l < 6; l++) begin
            expected_real[l] = 0;
            expected_imag[l] = 0;
            for (int c = 0; c < 2; c++)
                for (int k = 0; k + l < 6; k++) begin
                    ar = part(g, c, k, 0);
                    ai = part(g, c, k, 1);
                    br = part(g, c, k + l, 0);
                    bi = part(g, c, k + l, 1);
                    expected_real[l] += ar * br + ai * bi;
                    expected_imag[l] += ar * bi - ai * br;
                end
        end
        expected_cross_real = 0;
        expected_cross_imag = 0;
        for (int c = 0; c < 2; c++) begin
            ar = part(g, c, 4, 0);
            ai = part(g, c, 4, 1);
            br = part(g, c, 5, 0);
            bi = part(g, c, 5, 1);
            expected_cross_real += ar * br + ai * bi;
            expected_cross_imag += ar * bi - ai * br;
        end
        bitlen = 0;
        for (int k = 0; k < 31; k++)
            if (expected_real[0] >= (longint'(1) << k))
                bitlen = k + 1;
        expected_shift = (bitlen > 9) ? bitlen - 9 : 0;
    endtask

    initial begin
        bursts = 0;
        armed = 1'b0;
        since_start = 0;
        valid_before = 6'd0;
    end

    always @(negedge clk) begin
        if (!rst_n) begin
            armed = 1'b0;
        end else begin
            since_start++;

            // held values stay put while valid
            if (armed)
                for (int l = 0; l < 6; l++)
                    if (valid_before[l] && products_valid[l]) begin
                        if (products[46 * l +: 46] !== products_before[46 * l +: 46])
                            $fatal(1, "cross check: s_%0d changed while valid", l);
                        if (l == 0 && products_shift !== shift_before)
                            $fatal(1, "cross check: r changed while valid");
                        if (l == 0 && products_tail !== tail_before)
                            $fatal(1, "cross check: tail powers changed while valid");
                        if (l == 1 && products_cross !== cross_before)
                            $fatal(1, "cross check: X changed while valid");
                    end

            // each bit rises once, with its value
            if (armed)
                for (int l = 0; l < 6; l++)
                    if (products_valid[l] && !valid_before[l]) begin
                        if (lag_part(l, 0) != expected_real[l] || lag_part(l, 1) != expected_imag[l])
                            $fatal(1, "cross check: burst %0d s_%0d is (%0d, %0d), expected (%0d, %0d)", bursts, l,
                                   lag_part(l, 0), lag_part(l, 1), expected_real[l], expected_imag[l]);
                        if (l == 0 && products_shift != expected_shift)
                            $fatal(1, "cross check: burst %0d r is %0d, expected %0d", bursts, products_shift,
                                   expected_shift);
                        if (l == 0 && (longint'(products_tail[18:0]) != expected_tail[4] ||
                                       longint'(products_tail[37:19]) != expected_tail[5]))
                            $fatal(1, "cross check: burst %0d tail powers of g_4 and g_5 are %0d and %0d, expected %0d and %0d",
                                   bursts, products_tail[18:0], products_tail[37:19], expected_tail[4], expected_tail[5]);
                        if (l == 1 && (longint'($signed(products_cross[19:0])) != expected_cross_real ||
                                       longint'($signed(products_cross[39:20])) != expected_cross_imag))
                            $fatal(1, "cross check: burst %0d X is (%0d, %0d), expected (%0d, %0d)", bursts,
                                   $signed(products_cross[19:0]), $signed(products_cross[39:20]),
                                   expected_cross_real, expected_cross_imag);
                        if (l > 0 && !valid_before[l - 1] && !products_valid[l - 1])
                            $fatal(1, "cross check: burst %0d s_%0d before s_%0d", bursts, l, l - 1);
                    end

            // the prefilter takes the taps here, and every bit is low from the next cycle
            if (armed && since_start == 1 && products_valid !== 6'd0)
                $fatal(1, "cross check: products_valid %b after the taps were taken", products_valid);
            if (whitened_valid && whitened_ready) begin
                reference(whitened_g);
                armed = 1'b1;
                bursts++;
                since_start = 0;
            end

            valid_before = products_valid;
            products_before = products;
            cross_before = products_cross;
            tail_before = products_tail;
            shift_before = products_shift;
        end
    end

endmodule

bind whitener cross_check u_cross_check (
    .clk(clk),
    .rst_n(rst_n),
    .whitened_valid(whitened_valid),
    .whitened_ready(whitened_ready),
    .whitened_g(whitened_g),
    .products_valid(products_valid),
    .products(products),
    .products_shift(products_shift),
    .products_cross(products_cross),
    .products_tail(products_tail)
);
