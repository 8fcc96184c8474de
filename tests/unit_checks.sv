// step-144 tables against their formulas, once a burst's set is complete
module edge_check (
    input wire         clk,
    input wire         rst_n,
    input wire         accept,
    input wire [215:0] whitened_g,
    input wire [4:0]   shift,
    input wire [25:0]  u_148,
    input wire [25:0]  u_149,
    input wire [263:0] taps,
    input wire [179:0] edges,
    input wire         burst_valid
);

    longint g_real [0:1][0:5];
    longint g_imag [0:1][0:5];
    int     bursts_checked;
    bit     valid_before;

    function automatic longint rnd(input longint x, input int k);
        longint magnitude;
        if (k <= 0) return x * (longint'(1) << -k);
        magnitude = (x < 0) ? -x : x;
        magnitude = (magnitude + (longint'(1) << (k - 1))) >>> k;
        return (x < 0) ? -magnitude : magnitude;
    endfunction

    function automatic longint dsc(input longint x);
        return rnd(46341 * x, 15);
    endfunction

    function automatic longint coordinate(input longint re, input longint im, input int a);
        case (a)
            0: return 2 * re;
            1: return dsc(re + im);
            2: return 2 * im;
            default: return dsc(im - re);
        endcase
    endfunction

    function automatic longint field(input int table_number, input int a);
        logic signed [14:0] value;
        value = edges[15 * (4 * table_number + a) +: 15];
        return longint'(value);
    endfunction

    function automatic longint tap(input int k, input int imag);
        logic signed [10:0] value;
        value = taps[44 * k + 11 * imag +: 11];
        return longint'(value);
    endfunction

    task automatic compare(input string name, input int table_number, input int a, input longint expected);
        if (field(table_number, a) != expected)
            $fatal(1, "edge check: burst %0d %s[%0d] is %0d, expected %0d", bursts_checked, name, a,
                   field(table_number, a), expected);
    endtask

    // tail taps of the burst, for the cross term
    always @(posedge clk)
        if (rst_n && accept) begin
            for (int c = 0; c < 2; c++)
                for (int k = 0; k < 6; k++) begin
                    g_real[c][k] = longint'($signed(whitened_g[18 * (6 * c + k) +: 9]));
                    g_imag[c][k] = longint'($signed(whitened_g[18 * (6 * c + k) + 9 +: 9]));
                end
        end

    // u_148, u_149 and r are the recursion's working registers; they stay put until the next burst's
    // front pass, which starts after burst_valid rises
    always @(negedge clk) begin
        if (!rst_n) begin
            valid_before = 1'b0;
        end else begin
            if (burst_valid === 1'b1 && !valid_before) begin
                longint e148_real, e148_imag, e149_real, e149_imag;
                longint new_real, new_imag, prev_real, prev_imag;
                longint cross_real, cross_imag, pair_real, pair_imag;
                longint phi_real [0:5];
                longint phi_imag [0:5];
                int r;

                for (int k = 0; k < 6; k++) begin
                    phi_real[k] = tap(k, 0);
                    phi_imag[k] = tap(k, 1);
                end
                r = int'(shift);

                // tail symbols out of rows 148 and 149
                e148_real = longint'($signed(u_148[12:0])) - (phi_real[1] + phi_real[2] + phi_real[3]);
                e148_imag = longint'($signed(u_148[25:13])) - (phi_imag[1] + phi_imag[2] + phi_imag[3]);
                e149_real = longint'($signed(u_149[12:0])) - (phi_real[2] + phi_real[3] + phi_real[4]);
                e149_imag = longint'($signed(u_149[25:13])) - (phi_imag[2] + phi_imag[3] + phi_imag[4]);

                // e_148 conj(phi_4) + e_149 conj(phi_5), and e_148 conj(phi_5)
                new_real = e148_real * phi_real[4] + e148_imag * phi_imag[4] +
                           e149_real * phi_real[5] + e149_imag * phi_imag[5];
                new_imag = e148_imag * phi_real[4] - e148_real * phi_imag[4] +
                           e149_imag * phi_real[5] - e149_real * phi_imag[5];
                prev_real = e148_real * phi_real[5] + e148_imag * phi_imag[5];
                prev_imag = e148_imag * phi_real[5] - e148_real * phi_imag[5];

                // conj(g_c,4) g_c,5 over both components, and conj(phi_4) phi_5
                cross_real = 0;
                cross_imag = 0;
                for (int c = 0; c < 2; c++) begin
                    cross_real += g_real[c][4] * g_real[c][5] + g_imag[c][4] * g_imag[c][5];
                    cross_imag += g_real[c][4] * g_imag[c][5] - g_imag[c][4] * g_real[c][5];
                end
                pair_real = phi_real[4] * phi_real[5] + phi_imag[4] * phi_imag[5];
                pair_imag = phi_real[4] * phi_imag[5] - phi_imag[4] * phi_real[5];

                for (int a = 0; a < 4; a++) begin
                    compare("X_new", 0, a, -rnd(coordinate(new_real, new_imag, a), 9));
                    compare("X_prev", 1, a, -rnd(coordinate(prev_real, prev_imag, a), 9));
                    compare("X_pair", 2, a, -rnd(coordinate(cross_real, cross_imag, a), r - 1) +
                                            rnd(coordinate(pair_real, pair_imag, a), 9));
                end
                bursts_checked++;
            end
            valid_before = (burst_valid === 1'b1);
        end
    end

endmodule

// cross-products of the whitened taps, each value as its valid bit rises
module cross_check (
    input wire         clk,
    input wire         rst_n,
    input wire         whitened_valid,
    input wire         whitened_ready,
    input wire [215:0] whitened_g,
    input wire [5:0]   products_valid,
    input wire [275:0] products,
    input wire [4:0]   products_shift,
    input wire [39:0]  products_cross
);

    longint expected_real [0:5];
    longint expected_imag [0:5];
    longint expected_cross_real;
    longint expected_cross_imag;
    int     expected_shift;
    int     since_start;
    int     bursts;
    bit     armed;
    logic [5:0]   valid_before;
    logic [275:0] products_before;
    logic [39:0]  cross_before;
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

    // s0, s_1 to s_5, the tail cross term and r
    task automatic reference(input logic [215:0] g);
        longint ar, ai, br, bi;
        int bitlen;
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
            shift_before = products_shift;
        end
    end

endmodule

// shift_held, u_148 and u_149 are internal registers of the prefilter
bind prefilter edge_check u_edge_check (
    .clk(clk),
    .rst_n(rst_n),
    .accept(whitened_valid && whitened_ready),
    .whitened_g(whitened_g),
    .shift(shift_held),
    .u_148(u_148),
    .u_149(u_149),
    .taps(burst_taps),
    .edges(burst_edge),
    .burst_valid(burst_valid)
);

bind whitener cross_check u_cross_check (
    .clk(clk),
    .rst_n(rst_n),
    .whitened_valid(whitened_valid),
    .whitened_ready(whitened_ready),
    .whitened_g(whitened_g),
    .products_valid(products_valid),
    .products(products),
    .products_shift(products_shift),
    .products_cross(products_cross)
);
