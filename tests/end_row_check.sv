// taps, roots and recursive coefficients of the stationary row and of end rows 144 to 139, formed
// from the whitened taps that the prefilter takes and compared with what the prefilter and the
// trellis hold once the burst's filter pass has ended; end row q is row 144 - q
module end_row_check (
    input wire          clk,
    input wire          rst_n,
    input wire          accept,
    input wire [215:0]  whitened_g,
    input wire [23:0]   gain,
    input wire [143:0]  end_gains,
    input wire [149:0]  coefficients,
    input wire [899:0]  end_coefficients,
    input wire [263:0]  taps,
    input wire          end_tap_write,
    input wire [2:0]    end_tap_row,
    input wire [2:0]    end_tap_index,
    input wire [43:0]   end_tap_value,
    input wire [263:0]  end_row_0,
    input wire [263:0]  end_row_1,
    input wire [263:0]  end_row_2,
    input wire [263:0]  end_row_3,
    input wire [263:0]  end_row_4,
    input wire [263:0]  end_row_5,
    input wire          burst_valid,
    input wire          burst_done
);

    localparam int end_rows = 6;

    // expected values of the burst in the filter pass; row 0 is the stationary one, row 1 + q end row q
    longint phi_real [0:end_rows][0:5];
    longint phi_imag [0:end_rows][0:5];
    longint beta_real [0:end_rows][1:5];
    longint beta_imag [0:end_rows][1:5];
    longint root [0:end_rows];
    bit     written [0:end_rows-1][0:5];
    bit     pending;

    // the same for the burst in the trellis
    logic [263:0] running_rows [0:end_rows];
    bit     running;

    int     bursts_checked;
    int     end_taps_written;
    bit     valid_before;

    function automatic longint rnd(input longint x, input int k);
        longint magnitude;
        if (k <= 0) return x * (longint'(1) << -k);
        magnitude = (x < 0) ? -x : x;
        magnitude = (magnitude + (longint'(1) << (k - 1))) >>> k;
        return (x < 0) ? -magnitude : magnitude;
    endfunction

    function automatic longint sat(input longint x, input int w);
        longint high;
        high = (longint'(1) << (w - 1)) - 1;
        if (x > high) return high;
        if (x < -high - 1) return -high - 1;
        return x;
    endfunction

    function automatic longint isqrt(input longint x);
        longint low, high, middle;
        low = 0;
        high = longint'(1) << 32;
        while (high - low > 1) begin
            middle = (low + high) / 2;
            if (middle * middle <= x) low = middle;
            else high = middle;
        end
        return low;
    endfunction

    function automatic longint root_of(input longint pivot);
        return isqrt((longint'(1) << 54) / ((pivot < 256) ? 256 : pivot));
    endfunction

    function automatic longint g_part(input int c, input int k, input int imag);
        logic signed [8:0] value;
        value = whitened_g[18 * (6 * c + k) + 9 * imag +: 9];
        return longint'(value);
    endfunction

    function automatic longint field(input logic [263:0] bits, input int position, input int width);
        longint value;
        value = 0;
        for (int b = 0; b < width; b++)
            if (bits[position + b]) value |= longint'(1) << b;
        if (bits[position + width - 1]) value -= longint'(1) << width;
        return value;
    endfunction

    function automatic logic [263:0] row_bits(input int row);
        logic [263:0] bits;
        for (int k = 0; k < 6; k++) begin
            bits[44 * k +: 11] = 11'(phi_real[row][k]);
            bits[44 * k + 11 +: 11] = 11'(phi_imag[row][k]);
            bits[44 * k + 22 +: 11] = 11'(rnd(46341 * (phi_real[row][k] - phi_imag[row][k]), 16));
            bits[44 * k + 33 +: 11] = 11'(rnd(46341 * (phi_real[row][k] + phi_imag[row][k]), 16));
        end
        return bits;
    endfunction

    function automatic string row_name(input int row);
        return row == 0 ? "the stationary row" : $sformatf("end row %0d", 145 - row);
    endfunction

    // a tap holds phi and phi turned by 45 degrees (A[1]), 11 bits each
    task automatic compare_tap(input string what, input int row, input int k, input logic [43:0] value);
        logic [263:0] expected;
        expected = row_bits(row);
        if (value !== expected[44 * k +: 44])
            $fatal(1, "end row check: burst %0d %s of %s tap %0d is phi (%0d, %0d) A1 (%0d, %0d), expected (%0d, %0d) (%0d, %0d)",
                   bursts_checked, what, row_name(row), k, field({220'd0, value}, 0, 11), field({220'd0, value}, 11, 11),
                   field({220'd0, value}, 22, 11), field({220'd0, value}, 33, 11), field(expected, 44 * k, 11),
                   field(expected, 44 * k + 11, 11), field(expected, 44 * k + 22, 11), field(expected, 44 * k + 33, 11));
    endtask

    task automatic compare_row(input string what, input int row, input logic [263:0] bits);
        for (int k = 0; k < 6; k++) compare_tap(what, row, k, bits[44 * k +: 44]);
    endtask

    task automatic compare(input string what, input int row, input longint got, input longint expected);
        if (got != expected)
            $fatal(1, "end row check: burst %0d %s of %s is %0d, expected %0d", bursts_checked, what, row_name(row), got,
                   expected);
    endtask

    // normalized autocorrelation, Cholesky of the loaded band matrix and of the truncated matrix taken
    // from x(144) backwards, each complex value as a real and an imaginary part
    task automatic reference();
        longint s_real [0:5];
        longint s_imag [0:5];
        longint t_real [0:5];
        longint t_imag [0:5];
        longint power_4, power_5, cross_real, cross_imag;
        longint l_real [0:10][0:5];
        longint l_imag [0:10][0:5];
        longint y [0:5];
        longint d [0:5];
        longint f_real [0:end_rows][0:5];
        longint f_imag [0:end_rows][0:5];
        longint column_real, column_imag, pivot;
        int r, first;

        for (int l = 0; l < 6; l++) begin
            s_real[l] = 0;
            s_imag[l] = 0;
            for (int c = 0; c < 2; c++)
                for (int k = 0; k + l < 6; k++) begin
                    s_real[l] += g_part(c, k, 0) * g_part(c, k + l, 0) + g_part(c, k, 1) * g_part(c, k + l, 1);
                    s_imag[l] += g_part(c, k, 0) * g_part(c, k + l, 1) - g_part(c, k, 1) * g_part(c, k + l, 0);
                end
        end
        power_4 = 0;
        power_5 = 0;
        cross_real = 0;
        cross_imag = 0;
        for (int c = 0; c < 2; c++) begin
            power_4 += g_part(c, 4, 0) * g_part(c, 4, 0) + g_part(c, 4, 1) * g_part(c, 4, 1);
            power_5 += g_part(c, 5, 0) * g_part(c, 5, 0) + g_part(c, 5, 1) * g_part(c, 5, 1);
            cross_real += g_part(c, 4, 0) * g_part(c, 5, 0) + g_part(c, 4, 1) * g_part(c, 5, 1);
            cross_imag += g_part(c, 4, 0) * g_part(c, 5, 1) - g_part(c, 4, 1) * g_part(c, 5, 0);
        end
        r = 0;
        for (int b = 0; b < 40; b++)
            if (s_real[0] >= (longint'(1) << b)) r = b + 1;
        r = (r > 9) ? r - 9 : 0;

        // T_0 with the load of 1/32, T_1 to T_5
        t_real[0] = rnd(s_real[0], r - 12);
        t_real[0] += rnd(t_real[0], 5);
        t_imag[0] = 0;
        for (int l = 1; l < 6; l++) begin
            t_real[l] = rnd(s_real[l], r - 12);
            t_imag[l] = rnd(s_imag[l], r - 12);
        end

        // stationary row: L(i, j) from T(i - j)
        for (int i = 0; i < 6; i++) begin
            for (int j = 0; j < i; j++) begin
                column_real = t_real[i - j];
                column_imag = t_imag[i - j];
                for (int k = 0; k < j; k++) begin
                    column_real -= rnd(l_real[i][k] * l_real[j][k] + l_imag[i][k] * l_imag[j][k], 22);
                    column_imag -= rnd(l_imag[i][k] * l_real[j][k] - l_real[i][k] * l_imag[j][k], 22);
                end
                l_real[i][j] = sat(rnd(column_real * y[j], 16), 24);
                l_imag[i][j] = sat(rnd(column_imag * y[j], 16), 24);
            end
            pivot = t_real[0];
            for (int k = 0; k < i; k++) pivot -= rnd(l_real[i][k] * l_real[i][k] + l_imag[i][k] * l_imag[i][k], 22);
            d[i] = (pivot < 256) ? 256 : pivot;
            y[i] = root_of(pivot);
        end
        f_real[0][0] = rnd(d[5] * y[5], 16);
        f_imag[0][0] = 0;
        for (int k = 1; k < 6; k++) begin
            f_real[0][k] = l_real[5][5 - k];
            f_imag[0][k] = l_imag[5][5 - k];
        end
        root[0] = y[5];

        // end rows: conj(T(i - j)) below the diagonal, and the corner of x(143) and x(144) without the
        // terms of samples 148 and 149
        for (int i = 0; i < end_rows + 5; i++) begin
            first = (i > 5) ? i - 5 : 0;
            for (int j = first; j < i && j < end_rows; j++) begin
                if (i == 1 && j == 0) begin
                    column_real = t_real[1] - rnd(cross_real, r - 12);
                    column_imag = -(t_imag[1] - rnd(cross_imag, r - 12));
                end else begin
                    column_real = t_real[i - j];
                    column_imag = -t_imag[i - j];
                end
                for (int k = first; k < j; k++) begin
                    column_real -= rnd(l_real[i][k] * l_real[j][k] + l_imag[i][k] * l_imag[j][k], 22);
                    column_imag -= rnd(l_imag[i][k] * l_real[j][k] - l_real[i][k] * l_imag[j][k], 22);
                end
                l_real[i][j] = sat(rnd(column_real * y[j], 16), 24);
                l_imag[i][j] = sat(rnd(column_imag * y[j], 16), 24);
            end
            if (i < end_rows) begin
                pivot = t_real[0];
                if (i == 0) pivot -= rnd(power_4 + power_5, r - 12);
                if (i == 1) pivot -= rnd(power_5, r - 12);
                for (int k = first; k < i; k++)
                    pivot -= rnd(l_real[i][k] * l_real[i][k] + l_imag[i][k] * l_imag[i][k], 22);
                d[i] = (pivot < 256) ? 256 : pivot;
                y[i] = root_of(pivot);
            end
        end
        for (int q = 0; q < end_rows; q++) begin
            f_real[1 + q][0] = rnd(d[q] * y[q], 16);
            f_imag[1 + q][0] = 0;
            for (int k = 1; k < 6; k++) begin
                f_real[1 + q][k] = l_real[q + k][q];
                f_imag[1 + q][k] = -l_imag[q + k][q];
            end
            root[1 + q] = y[q];
        end

        // taps, and coefficients scaled by the root of the sample that they filter
        for (int row = 0; row <= end_rows; row++)
            for (int k = 0; k < 6; k++) begin
                longint scale;
                phi_real[row][k] = sat(rnd(f_real[row][k], 12), 11);
                phi_imag[row][k] = sat(rnd(f_imag[row][k], 12), 11);
                if (k > 0) begin
                    scale = (row == 0 || row + k > end_rows) ? root[0] : root[row + k];
                    beta_real[row][k] = sat(rnd(f_real[row][k] * scale, 27), 15);
                    beta_imag[row][k] = sat(rnd(-f_imag[row][k] * scale, 27), 15);
                end
            end
    endtask

    task automatic check_file(input string when);
        compare_row({"tap held ", when}, 0, taps);
        compare_row({"trellis tap ", when}, 1, end_row_0);
        compare_row({"trellis tap ", when}, 2, end_row_1);
        compare_row({"trellis tap ", when}, 3, end_row_2);
        compare_row({"trellis tap ", when}, 4, end_row_3);
        compare_row({"trellis tap ", when}, 5, end_row_4);
        compare_row({"trellis tap ", when}, 6, end_row_5);
    endtask

    always @(negedge clk) begin
        if (!rst_n) begin
            pending = 1'b0;
            running = 1'b0;
            valid_before = 1'b0;
        end else begin
            // the trellis keeps the rows of its burst to the last step
            if (running && burst_done === 1'b1) begin
                for (int row = 0; row <= end_rows; row++)
                    if ((row == 0 ? taps : row == 1 ? end_row_0 : row == 2 ? end_row_1 : row == 3 ? end_row_2 :
                         row == 4 ? end_row_3 : row == 5 ? end_row_4 : end_row_5) !== running_rows[row])
                        $fatal(1, "end row check: burst %0d %s changed before the trellis ended", bursts_checked - 1,
                               row_name(row));
                running = 1'b0;
            end
            if (end_tap_write === 1'b1) begin
                if (!pending || burst_valid === 1'b1)
                    $fatal(1, "end row check: end tap written outside the filter pass of its burst");
                if (end_tap_row >= end_rows || end_tap_index > 5)
                    $fatal(1, "end row check: end tap %0d of row %0d", end_tap_index, end_tap_row);
                compare_tap("tap written", 1 + end_tap_row, end_tap_index, end_tap_value);
                written[end_tap_row][end_tap_index] = 1'b1;
                end_taps_written++;
            end

            // every value of the burst once its filter pass has ended
            if (burst_valid === 1'b1 && !valid_before) begin
                if (!pending) $fatal(1, "end row check: burst_valid without a burst taken");
                foreach (written[q, k])
                    if (!written[q][k]) $fatal(1, "end row check: burst %0d tap %0d of %s never written",
                                               bursts_checked, k, row_name(1 + q));
                check_file("at the trellis's start");
                compare("y", 0, longint'(gain), root[0]);
                for (int q = 0; q < end_rows; q++) compare("y'", 1 + q, longint'(end_gains[24 * q +: 24]), root[1 + q]);
                for (int k = 1; k < 6; k++) begin
                    compare($sformatf("Re beta_%0d", k), 0, field({114'd0, coefficients}, 30 * (k - 1), 15), beta_real[0][k]);
                    compare($sformatf("Im beta_%0d", k), 0, field({114'd0, coefficients}, 30 * (k - 1) + 15, 15),
                            beta_imag[0][k]);
                    for (int q = 0; q < end_rows; q++) begin
                        logic [29:0] value;
                        value = end_coefficients[180 * (k - 1) + 30 * q +: 30];
                        compare($sformatf("Re beta_%0d", k), 1 + q, longint'($signed(value[14:0])), beta_real[1 + q][k]);
                        compare($sformatf("Im beta_%0d", k), 1 + q, longint'($signed(value[29:15])), beta_imag[1 + q][k]);
                    end
                end
                running_rows[0] = taps;
                running_rows[1] = end_row_0;
                running_rows[2] = end_row_1;
                running_rows[3] = end_row_2;
                running_rows[4] = end_row_3;
                running_rows[5] = end_row_4;
                running_rows[6] = end_row_5;
                running = 1'b1;
                pending = 1'b0;
                bursts_checked++;
            end
            valid_before = burst_valid === 1'b1;

            if (accept === 1'b1) begin
                if (pending) $fatal(1, "end row check: burst %0d taken before the one ahead ended its filter pass",
                                    bursts_checked + 1);
                reference();
                foreach (written[q, k]) written[q][k] = 1'b0;
                pending = 1'b1;
            end
        end
    end

    final begin
        $display("end row check: %0d bursts checked, %0d end taps written", bursts_checked, end_taps_written);
        if (bursts_checked == 0) $error("end row check: no burst checked");
    end

endmodule

// the end rows' registers sit in the prefilter and the trellis
bind mignonette_eq end_row_check u_end_row_check (
    .clk(clk),
    .rst_n(clk_rst_n),
    .accept(whitened_valid && whitened_ready),
    .whitened_g(whitened_g),
    .gain(engine_gain),
    .end_gains(engine_end_gains),
    .coefficients(u_prefilter.stationary_coefficients),
    .end_coefficients(u_prefilter.end_coefficients),
    .taps(burst_taps),
    .end_tap_write(end_tap_write),
    .end_tap_row(end_tap_row),
    .end_tap_index(end_tap_index),
    .end_tap_value(end_tap_value),
    .end_row_0(u_trellis.end_taps[0]),
    .end_row_1(u_trellis.end_taps[1]),
    .end_row_2(u_trellis.end_taps[2]),
    .end_row_3(u_trellis.end_taps[3]),
    .end_row_4(u_trellis.end_taps[4]),
    .end_row_5(u_trellis.end_taps[5]),
    .burst_valid(burst_valid),
    .burst_done(burst_done)
);
