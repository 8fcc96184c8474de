module branch_metric (
    input  wire signed [15:0] residual_real,
    input  wire signed [15:0] residual_imag,
    output wire signed [15:0] metric
);

    // a part beyond 2047 clamps the branch, so only 12 bits are squared
    wire wide = residual_real[15:11] != {5{residual_real[11]}} || residual_imag[15:11] != {5{residual_imag[11]}};

    wire signed [11:0] part_real = residual_real[11:0];
    wire signed [11:0] part_imag = residual_imag[11:0];

    // rnd(x, 9) = (x + 256) >> 9
    wire signed [24:0] total = part_real * part_real + part_imag * part_imag + 25'sd256;

    assign metric = wide ? 16'sd8191 : total[24:9];

endmodule
