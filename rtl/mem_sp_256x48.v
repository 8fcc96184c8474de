module mem_sp_256x48 (
    input  wire          clk,
    input  wire          enable,
    input  wire          write,
    input  wire [7:0]  address,
    input  wire [47:0] write_data,
    output reg  [47:0] read_data
);

    // macro inputs from registers
    reg          enable_q;
    reg          write_q;
    reg          read_q;
    reg [7:0]    address_q;
    reg [47:0]   write_data_q;
    wire [47:0]  macro_out;

    always @(posedge clk) begin
        enable_q <= enable;
        write_q <= enable & write;
        read_q <= enable & ~write;
        address_q <= address;
        write_data_q <= write_data;
    end

    RM_IHPSG13_1P_256x48_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(enable_q),
        .A_WEN(write_q),
        .A_REN(read_q),
        .A_ADDR(address_q),
        .A_DIN(write_data_q),
        .A_DLY(1'b1),
        .A_DOUT(macro_out),
        .A_BM({48{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR({8{1'b0}}),
        .A_BIST_DIN({48{1'b0}}),
        .A_BIST_BM({48{1'b0}})
    );

    // read data captured beside the macro
    always @(posedge clk) begin
        read_data <= macro_out;
    end

endmodule
