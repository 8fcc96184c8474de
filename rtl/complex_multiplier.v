module complex_multiplier (
    input  wire               clk,
    input  wire signed [15:0] a_real,
    input  wire signed [15:0] a_imag,
    input  wire signed [11:0] b_real,
    input  wire signed [11:0] b_imag,
    output reg  signed [28:0] product_real,
    output reg  signed [28:0] product_imag
);

    always @(posedge clk) begin
        product_real <= a_real * b_real - a_imag * b_imag;
        product_imag <= a_real * b_imag + a_imag * b_real;
    end

endmodule
