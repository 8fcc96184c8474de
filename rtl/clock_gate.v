module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    sg13g2_slgcp_1 gate_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(test_mode),
        .GCLK(gated_clk)
    );

endmodule
