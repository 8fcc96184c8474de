module factorizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         estimate_valid,
    output wire         estimate_ready,
    input  wire [511:0] estimate_cov,
    input  wire [319:0] estimate_taps,
    input  wire [11:0]  estimate_tag,
    output reg          factor_valid,
    input  wire         factor_ready,
    output reg  [255:0] factor_g,
    output reg  [319:0] factor_taps,
    output reg  [11:0]  factor_tag,
    output reg          count_floored,

    input  wire         engine_start,
    input  wire [5:0]   products_valid,
    input  wire [275:0] products,
    input  wire [4:0]   products_shift,
    input  wire [39:0]  products_cross,
    input  wire [37:0]  products_tail,
    input  wire         engine_filter,
    output reg          engine_front_done,
    output reg          engine_done,
    output reg          engine_rows_ready,
    output wire [23:0]  engine_gain,
    output wire [143:0] engine_end_gains,
    output reg          engine_result_valid,
    output wire [4:0]   engine_result_target,
    output wire [2:0]   engine_result_row,
    output wire [63:0]  engine_result
);

    // the wrapper's input, macro and output registers give three cycles from request to data
    localparam READ_LATENCY = 3;

    // unit states
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ACCEPT = 3'd1;
    localparam [2:0] RUN = 3'd2;
    localparam [2:0] OUTPUT_WAIT = 3'd3;
    localparam [2:0] OUTPUT = 3'd4;
    localparam [2:0] ENGINE = 3'd5;

    // microcode operations
    localparam [2:0] OP_LOAD = 3'd0;
    localparam [2:0] OP_MAC = 3'd1;
    localparam [2:0] OP_STORE = 3'd2;
    localparam [2:0] OP_SCALE = 3'd3;
    localparam [2:0] OP_DIV = 3'd4;
    localparam [2:0] OP_END = 3'd5;
    localparam [2:0] OP_SQUARE = 3'd6;
    localparam [2:0] OP_WAIT = 3'd7;

    // load modes
    localparam [2:0] LD_ZERO = 3'd0;
    localparam [2:0] LD_DIAG_LOW = 3'd1;
    localparam [2:0] LD_DIAG_HIGH = 3'd2;
    localparam [2:0] LD_OFF = 3'd3;
    localparam [2:0] LD_RAW = 3'd4;
    localparam [2:0] LD_LAG = 3'd5;
    localparam [2:0] LD_PIVOT = 3'd7;

    // multiply modes: bit 0 conjugates b, bit 1 subtracts, bit 2 takes b from y
    localparam [2:0] MC_ADD = 3'd0;
    localparam [2:0] MC_ADD_CONJ = 3'd1;
    localparam [2:0] MC_SUB_CONJ = 3'd3;
    localparam [2:0] MC_ADD_Y = 3'd4;
    localparam [2:0] ST_RAW = 3'd0;
    localparam [2:0] ST_SAT = 3'd1;
    localparam [2:0] SC_L = 3'd0;
    localparam [2:0] SC_V = 3'd2;

    // wait conditions, and the end pivot sum as a root's pivot
    localparam [2:0] WAIT_FILTER = 3'd0;
    localparam [2:0] WAIT_ROWS = 3'd1;
    localparam [2:0] WAIT_ROOT = 3'd2;
    localparam [2:0] WAIT_FRONT = 3'd3;
    localparam [2:0] WAIT_MARK = 3'd4;
    localparam [2:0] DIV_END = 3'd1;

    // accumulators, of which C, D, E and Q belong to the end chain
    localparam [2:0] ACC_A = 3'd0;
    localparam [2:0] ACC_B = 3'd1;
    localparam [2:0] ACC_P = 3'd2;
    localparam [2:0] ACC_Q = 3'd3;
    localparam [2:0] ACC_C = 3'd4;
    localparam [2:0] ACC_D = 3'd5;
    localparam [2:0] ACC_E = 3'd6;

    // rounding of a product pair
    localparam [2:0] SH_22 = 3'd0;
    localparam [2:0] SH_16 = 3'd1;
    localparam [2:0] SH_27 = 3'd2;
    localparam [2:0] SH_NONE = 3'd6;

    // multiplier sources of a scale, and the root of a DIV
    localparam [3:0] SRC_Y0 = 4'd0;
    localparam [3:0] SRC_Y1 = 4'd1;
    localparam [3:0] SRC_Y2 = 4'd2;
    localparam [3:0] SRC_Y3 = 4'd3;
    localparam [3:0] SRC_Y4 = 4'd4;
    localparam [3:0] SRC_Y5 = 4'd5;
    localparam [3:0] SRC_PLUS1 = 4'd7;
    localparam [3:0] SRC_END0 = 4'd8;
    localparam [3:0] SRC_END1 = 4'd9;
    localparam [3:0] SRC_END2 = 4'd10;
    localparam [3:0] SRC_END3 = 4'd11;
    localparam [3:0] SRC_END4 = 4'd12;
    localparam [3:0] SRC_END5 = 4'd13;

    // scale destinations
    localparam [4:0] TO_MEMORY = 5'd0;
    localparam [4:0] TO_BETA1 = 5'd1;
    localparam [4:0] TO_BETA2 = 5'd2;
    localparam [4:0] TO_BETA3 = 5'd3;
    localparam [4:0] TO_BETA4 = 5'd4;
    localparam [4:0] TO_BETA5 = 5'd5;
    localparam [4:0] TO_GAIN = 5'd6;
    localparam [4:0] TO_TAP1 = 5'd7;
    localparam [4:0] TO_TAP2 = 5'd8;
    localparam [4:0] TO_TAP3 = 5'd9;
    localparam [4:0] TO_TAP4 = 5'd10;
    localparam [4:0] TO_TAP5 = 5'd11;

    // result rows, in the a field
    localparam [5:0] ROW_END0 = 6'd1;
    localparam [5:0] ROW_END1 = 6'd2;
    localparam [5:0] ROW_END2 = 6'd3;
    localparam [5:0] ROW_END3 = 6'd4;
    localparam [5:0] ROW_END4 = 6'd5;
    localparam [5:0] ROW_END5 = 6'd6;

    // lag entries, in the b field
    localparam [5:0] LAG0 = 6'd0;
    localparam [5:0] LAG1 = 6'd1;
    localparam [5:0] LAG2 = 6'd2;
    localparam [5:0] LAG3 = 6'd3;
    localparam [5:0] LAG4 = 6'd4;
    localparam [5:0] LAG5 = 6'd5;
    localparam [5:0] TAIL_00 = 6'd6;
    localparam [5:0] TAIL_11 = 6'd7;
    localparam [5:0] CORNER_10 = 6'd8;
    localparam [5:0] CONJ1 = 6'd9;
    localparam [5:0] CONJ2 = 6'd10;
    localparam [5:0] CONJ3 = 6'd11;
    localparam [5:0] CONJ4 = 6'd12;
    localparam [5:0] CONJ5 = 6'd13;

    localparam [5:0] R_D01 = 6'd0;
    localparam [5:0] R_D23 = 6'd1;
    localparam [5:0] R_10 = 6'd2;
    localparam [5:0] R_20 = 6'd3;
    localparam [5:0] R_21 = 6'd4;
    localparam [5:0] R_30 = 6'd5;
    localparam [5:0] R_31 = 6'd6;
    localparam [5:0] R_32 = 6'd7;
    localparam [5:0] TAPS = 6'd8;
    localparam [5:0] L10 = 6'd16;
    localparam [5:0] L20 = 6'd17;
    localparam [5:0] L21 = 6'd18;
    localparam [5:0] L30 = 6'd19;
    localparam [5:0] L31 = 6'd20;
    localparam [5:0] L32 = 6'd21;
    localparam [5:0] V10 = 6'd24;
    localparam [5:0] V20 = 6'd25;
    localparam [5:0] V21 = 6'd26;
    localparam [5:0] V30 = 6'd27;
    localparam [5:0] V31 = 6'd28;
    localparam [5:0] V32 = 6'd29;
    localparam [5:0] T0 = 6'd32;
    localparam [5:0] T1 = 6'd33;
    localparam [5:0] T2 = 6'd34;
    localparam [5:0] T3 = 6'd35;
    localparam [5:0] Y0 = 6'd0;
    localparam [5:0] Y1 = 6'd1;
    localparam [5:0] Y2 = 6'd2;
    localparam [5:0] Y3 = 6'd3;

    // engine words in F: the stationary rows above the 4x4 job's words, and during the second
    // program the end rows over them
    localparam [5:0] C10 = 6'd36;
    localparam [5:0] C20 = 6'd37;
    localparam [5:0] C21 = 6'd38;
    localparam [5:0] C30 = 6'd39;
    localparam [5:0] C31 = 6'd40;
    localparam [5:0] C32 = 6'd41;
    localparam [5:0] C40 = 6'd42;
    localparam [5:0] C41 = 6'd43;
    localparam [5:0] C42 = 6'd44;
    localparam [5:0] C43 = 6'd45;
    localparam [5:0] C50 = 6'd46;
    localparam [5:0] C51 = 6'd47;
    localparam [5:0] C52 = 6'd48;
    localparam [5:0] C53 = 6'd49;
    localparam [5:0] C54 = 6'd50;
    localparam [5:0] END_1_0 = 6'd0;
    localparam [5:0] END_2_0 = 6'd1;
    localparam [5:0] END_3_0 = 6'd2;
    localparam [5:0] END_4_0 = 6'd3;
    localparam [5:0] END_5_0 = 6'd4;
    localparam [5:0] END_2_1 = 6'd5;
    localparam [5:0] END_3_1 = 6'd6;
    localparam [5:0] END_4_1 = 6'd7;
    localparam [5:0] END_5_1 = 6'd8;
    localparam [5:0] END_6_1 = 6'd9;
    localparam [5:0] END_3_2 = 6'd10;
    localparam [5:0] END_4_2 = 6'd11;
    localparam [5:0] END_5_2 = 6'd12;
    localparam [5:0] END_6_2 = 6'd13;
    localparam [5:0] END_7_2 = 6'd14;
    localparam [5:0] END_4_3 = 6'd15;
    localparam [5:0] END_5_3 = 6'd16;
    localparam [5:0] END_6_3 = 6'd17;
    localparam [5:0] END_7_3 = 6'd18;
    localparam [5:0] END_8_3 = 6'd19;
    localparam [5:0] END_5_4 = 6'd20;
    localparam [5:0] END_6_4 = 6'd21;
    localparam [5:0] END_7_4 = 6'd22;
    localparam [5:0] END_8_4 = 6'd23;
    localparam [5:0] END_9_4 = 6'd24;
    localparam [5:0] END_6_5 = 6'd25;
    localparam [5:0] END_7_5 = 6'd26;
    localparam [5:0] END_8_5 = 6'd27;
    localparam [5:0] END_9_5 = 6'd28;
    localparam [5:0] END_10_5 = 6'd29;
    localparam [5:0] END_PIVOT0 = 6'd30;
    localparam [5:0] END_PIVOT1 = 6'd31;
    localparam [5:0] END_PIVOT2 = 6'd32;
    localparam [5:0] END_PIVOT3 = 6'd33;
    localparam [5:0] END_PIVOT4 = 6'd34;
    localparam [5:0] END_PIVOT5 = 6'd35;

    // program: operation, mode, a (address), b (address or y index)

    function [17:0] program_word(input [6:0] index);
        begin
            case (index)
                // pivot 0
                7'd0:  program_word = {OP_LOAD, LD_DIAG_LOW, R_D01, 6'd0};
                7'd1:  program_word = {OP_DIV, 3'd0, 6'd0, Y0};
                7'd2:  program_word = {OP_LOAD, LD_OFF, R_10, 6'd0};
                7'd3:  program_word = {OP_SCALE, SC_L, L10, Y0};
                7'd4:  program_word = {OP_LOAD, LD_OFF, R_20, 6'd0};
                7'd5:  program_word = {OP_SCALE, SC_L, L20, Y0};
                7'd6:  program_word = {OP_LOAD, LD_OFF, R_30, 6'd0};
                7'd7:  program_word = {OP_SCALE, SC_L, L30, Y0};
                // pivot 1
                7'd8:  program_word = {OP_LOAD, LD_DIAG_HIGH, R_D01, 6'd0};
                7'd9:  program_word = {OP_MAC, MC_SUB_CONJ, L10, L10};
                7'd10: program_word = {OP_DIV, 3'd0, 6'd0, Y1};
                7'd11: program_word = {OP_LOAD, LD_OFF, R_21, 6'd0};
                7'd12: program_word = {OP_MAC, MC_SUB_CONJ, L20, L10};
                7'd13: program_word = {OP_STORE, ST_RAW, T0, 6'd0};
                7'd14: program_word = {OP_LOAD, LD_OFF, R_31, 6'd0};
                7'd15: program_word = {OP_MAC, MC_SUB_CONJ, L30, L10};
                7'd16: program_word = {OP_STORE, ST_RAW, T1, 6'd0};
                7'd17: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd18: program_word = {OP_MAC, MC_ADD_Y, L10, Y0};
                7'd19: program_word = {OP_STORE, ST_SAT, T2, 6'd0};
                7'd20: program_word = {OP_LOAD, LD_RAW, T0, 6'd0};
                7'd21: program_word = {OP_SCALE, SC_L, L21, Y1};
                // pivot 2
                7'd22: program_word = {OP_LOAD, LD_DIAG_LOW, R_D23, 6'd0};
                7'd23: program_word = {OP_MAC, MC_SUB_CONJ, L20, L20};
                7'd24: program_word = {OP_MAC, MC_SUB_CONJ, L21, L21};
                7'd25: program_word = {OP_DIV, 3'd0, 6'd0, Y2};
                7'd26: program_word = {OP_LOAD, LD_RAW, T1, 6'd0};
                7'd27: program_word = {OP_SCALE, SC_L, L31, Y1};
                7'd28: program_word = {OP_LOAD, LD_OFF, R_32, 6'd0};
                7'd29: program_word = {OP_MAC, MC_SUB_CONJ, L30, L20};
                7'd30: program_word = {OP_MAC, MC_SUB_CONJ, L31, L21};
                7'd31: program_word = {OP_STORE, ST_RAW, T0, 6'd0};
                7'd32: program_word = {OP_LOAD, LD_DIAG_HIGH, R_D23, 6'd0};
                7'd33: program_word = {OP_MAC, MC_SUB_CONJ, L30, L30};
                7'd34: program_word = {OP_MAC, MC_SUB_CONJ, L31, L31};
                7'd35: program_word = {OP_STORE, ST_RAW, T3, 6'd0};
                7'd36: program_word = {OP_LOAD, LD_RAW, T0, 6'd0};
                7'd37: program_word = {OP_SCALE, SC_L, L32, Y2};
                // pivot 3
                7'd38: program_word = {OP_LOAD, LD_RAW, T3, 6'd0};
                7'd39: program_word = {OP_MAC, MC_SUB_CONJ, L32, L32};
                7'd40: program_word = {OP_DIV, 3'd0, 6'd0, Y3};
                // inverse rows
                7'd41: program_word = {OP_LOAD, LD_RAW, T2, 6'd0};
                7'd42: program_word = {OP_SCALE, SC_V, V10, Y1};
                7'd43: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd44: program_word = {OP_MAC, MC_ADD_Y, L20, Y0};
                7'd45: program_word = {OP_MAC, MC_ADD, L21, V10};
                7'd46: program_word = {OP_STORE, ST_SAT, T1, 6'd0};
                7'd47: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd48: program_word = {OP_MAC, MC_ADD_Y, L21, Y1};
                7'd49: program_word = {OP_STORE, ST_SAT, T2, 6'd0};
                7'd50: program_word = {OP_LOAD, LD_RAW, T1, 6'd0};
                7'd51: program_word = {OP_SCALE, SC_V, V20, Y2};
                7'd52: program_word = {OP_LOAD, LD_RAW, T2, 6'd0};
                7'd53: program_word = {OP_SCALE, SC_V, V21, Y2};
                7'd54: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd55: program_word = {OP_MAC, MC_ADD_Y, L30, Y0};
                7'd56: program_word = {OP_MAC, MC_ADD, L31, V10};
                7'd57: program_word = {OP_MAC, MC_ADD, L32, V20};
                7'd58: program_word = {OP_STORE, ST_SAT, T0, 6'd0};
                7'd59: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd60: program_word = {OP_MAC, MC_ADD_Y, L31, Y1};
                7'd61: program_word = {OP_MAC, MC_ADD, L32, V21};
                7'd62: program_word = {OP_STORE, ST_SAT, T1, 6'd0};
                7'd63: program_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0};
                7'd64: program_word = {OP_MAC, MC_ADD_Y, L32, Y2};
                7'd65: program_word = {OP_STORE, ST_SAT, T2, 6'd0};
                7'd66: program_word = {OP_LOAD, LD_RAW, T0, 6'd0};
                7'd67: program_word = {OP_SCALE, SC_V, V30, Y3};
                7'd68: program_word = {OP_LOAD, LD_RAW, T1, 6'd0};
                7'd69: program_word = {OP_SCALE, SC_V, V31, Y3};
                7'd70: program_word = {OP_LOAD, LD_RAW, T2, 6'd0};
                7'd71: program_word = {OP_SCALE, SC_V, V32, Y3};
                default: program_word = {OP_END, 3'd0, 6'd0, 6'd0};
            endcase
        end
    endfunction

    // engine programs: operation, mode, a, b, multiplier source, rounding, destination, accumulator
    function [32:0] engine_word(input [8:0] index);
        begin
            case (index)
                // banded cholesky of the stationary rows
                9'd0:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd1:   engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y0, 3'd0, 5'd0, ACC_A};
                9'd2:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd3:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd4:   engine_word = {OP_SCALE, SC_L, C10, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A};
                9'd5:   engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd6:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd7:   engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y1, 3'd0, 5'd0, ACC_A};
                // in the shadow of root 1
                9'd8:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd9:   engine_word = {OP_SCALE, SC_L, C20, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_B};
                9'd10:  engine_word = {OP_SCALE, SC_L, C30, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A};
                9'd11:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG5, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd12:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG4, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd13:  engine_word = {OP_SCALE, SC_L, C40, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_B};
                9'd14:  engine_word = {OP_SCALE, SC_L, C50, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A};
                9'd15:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd16:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C10, 4'd0, SH_22, 5'd0, ACC_B};
                9'd17:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd18:  engine_word = {OP_MAC, MC_SUB_CONJ, C20, C20, 4'd0, SH_22, 5'd0, ACC_P};
                9'd19:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd20:  engine_word = {OP_MAC, MC_SUB_CONJ, C20, C10, 4'd0, SH_22, 5'd0, ACC_A};
                9'd21:  engine_word = {OP_SCALE, SC_L, C21, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_A};
                9'd22:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd23:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y2, 3'd0, 5'd0, ACC_A};
                // in the shadow of root 2
                9'd24:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd25:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C10, 4'd0, SH_22, 5'd0, ACC_A};
                9'd26:  engine_word = {OP_SCALE, SC_L, C31, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_B};
                9'd27:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG4, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd28:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C10, 4'd0, SH_22, 5'd0, ACC_B};
                9'd29:  engine_word = {OP_SCALE, SC_L, C41, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_A};
                9'd30:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd31:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C20, 4'd0, SH_22, 5'd0, ACC_A};
                9'd32:  engine_word = {OP_SCALE, SC_L, C51, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_B};
                9'd33:  engine_word = {OP_MAC, MC_SUB_CONJ, C31, C21, 4'd0, SH_22, 5'd0, ACC_A};
                9'd34:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd35:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C30, 4'd0, SH_22, 5'd0, ACC_P};
                9'd36:  engine_word = {OP_MAC, MC_SUB_CONJ, C31, C31, 4'd0, SH_22, 5'd0, ACC_P};
                9'd37:  engine_word = {OP_SCALE, SC_L, C32, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_A};
                9'd38:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd39:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C20, 4'd0, SH_22, 5'd0, ACC_B};
                9'd40:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd41:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C21, 4'd0, SH_22, 5'd0, ACC_B};
                9'd42:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y3, 3'd0, 5'd0, ACC_A};
                // in the shadow of root 3
                9'd43:  engine_word = {OP_SCALE, SC_L, C42, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_B};
                9'd44:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd45:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C30, 4'd0, SH_22, 5'd0, ACC_B};
                9'd46:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd47:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C31, 4'd0, SH_22, 5'd0, ACC_B};
                9'd48:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C20, 4'd0, SH_22, 5'd0, ACC_A};
                9'd49:  engine_word = {OP_MAC, MC_SUB_CONJ, C42, C32, 4'd0, SH_22, 5'd0, ACC_B};
                9'd50:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C21, 4'd0, SH_22, 5'd0, ACC_A};
                9'd51:  engine_word = {OP_SCALE, SC_L, C52, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_A};
                9'd52:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd53:  engine_word = {OP_SCALE, SC_L, C43, 6'd0, SRC_Y3, SH_16, TO_MEMORY, ACC_B};
                9'd54:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd55:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C40, 4'd0, SH_22, 5'd0, ACC_P};
                9'd56:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C30, 4'd0, SH_22, 5'd0, ACC_A};
                9'd57:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C31, 4'd0, SH_22, 5'd0, ACC_A};
                9'd58:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C41, 4'd0, SH_22, 5'd0, ACC_P};
                9'd59:  engine_word = {OP_MAC, MC_SUB_CONJ, C42, C42, 4'd0, SH_22, 5'd0, ACC_P};
                9'd60:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C32, 4'd0, SH_22, 5'd0, ACC_A};
                9'd61:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd62:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y4, 3'd0, 5'd0, ACC_A};
                // in the shadow of root 4
                9'd63:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd64:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C50, 4'd0, SH_22, 5'd0, ACC_P};
                9'd65:  engine_word = {OP_SCALE, SC_L, C53, 6'd0, SRC_Y3, SH_16, TO_MEMORY, ACC_A};
                9'd66:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C51, 4'd0, SH_22, 5'd0, ACC_P};
                9'd67:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd68:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C40, 4'd0, SH_22, 5'd0, ACC_B};
                9'd69:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C52, 4'd0, SH_22, 5'd0, ACC_P};
                9'd70:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C41, 4'd0, SH_22, 5'd0, ACC_B};
                9'd71:  engine_word = {OP_MAC, MC_SUB_CONJ, C53, C53, 4'd0, SH_22, 5'd0, ACC_P};
                9'd72:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C42, 4'd0, SH_22, 5'd0, ACC_B};
                9'd73:  engine_word = {OP_MAC, MC_SUB_CONJ, C53, C43, 4'd0, SH_22, 5'd0, ACC_B};
                9'd74:  engine_word = {OP_SCALE, SC_L, C54, 6'd0, SRC_Y4, SH_16, TO_MEMORY, ACC_B};
                9'd75:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P};
                9'd76:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y5, 3'd0, 5'd0, ACC_A};
                // beta_k from f_k = C(5, 5 - k)
                9'd77:  engine_word = {OP_LOAD, LD_RAW, C54, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd78:  engine_word = {OP_LOAD, LD_RAW, C53, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd79:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA1, ACC_A};
                9'd80:  engine_word = {OP_LOAD, LD_RAW, C52, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd81:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA2, ACC_B};
                9'd82:  engine_word = {OP_LOAD, LD_RAW, C51, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd83:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA3, ACC_A};
                9'd84:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_B};
                9'd85:  engine_word = {OP_LOAD, LD_RAW, C50, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd86:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_A};
                // filter pass
                9'd87:  engine_word = {OP_WAIT, WAIT_FILTER, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd88:  engine_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                default: engine_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
            endcase
        end
    endfunction

    function [32:0] end_word(input [8:0] index);
        begin
            case (index)
                // end chain, in the cycles that the stationary chain leaves free
                9'd0:   end_word = {OP_LOAD, LD_LAG, 6'd0, TAIL_00, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd1:   end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END0, 3'd0, 5'd0, ACC_A};
                9'd2:   end_word = {OP_STORE, ST_RAW, END_PIVOT0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd3:   end_word = {OP_LOAD, LD_LAG, 6'd0, TAIL_11, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd4:   end_word = {OP_LOAD, LD_LAG, 6'd0, CORNER_10, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd5:   end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd6:   end_word = {OP_SCALE, SC_L, END_1_0, 6'd0, SRC_END0, SH_16, TO_MEMORY, ACC_C};
                9'd7:   end_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd8:   end_word = {OP_SCALE, SC_L, END_2_0, 6'd0, SRC_END0, SH_16, TO_MEMORY, ACC_D};
                9'd9:   end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd10:  end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END1, 3'd0, 5'd0, ACC_A};
                9'd11:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd12:  end_word = {OP_STORE, ST_RAW, END_PIVOT1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd13:  end_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd14:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd15:  end_word = {OP_SCALE, SC_L, END_3_0, 6'd0, SRC_END0, SH_16, TO_MEMORY, ACC_E};
                9'd16:  end_word = {OP_SCALE, SC_L, END_5_0, 6'd0, SRC_END0, SH_16, TO_MEMORY, ACC_D};
                9'd17:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ1, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd18:  end_word = {OP_MAC, MC_SUB_CONJ, END_2_0, END_1_0, 4'd0, SH_22, 5'd0, ACC_E};
                9'd19:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd20:  end_word = {OP_MAC, MC_SUB_CONJ, END_3_0, END_1_0, 4'd0, SH_22, 5'd0, ACC_D};
                9'd21:  end_word = {OP_MAC, MC_SUB_CONJ, END_2_0, END_2_0, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd22:  end_word = {OP_SCALE, SC_L, END_2_1, 6'd0, SRC_END1, SH_16, TO_MEMORY, ACC_E};
                9'd23:  end_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd24:  end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END2, 3'd0, 5'd0, ACC_A};
                9'd25:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd26:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_0, END_1_0, 4'd0, SH_22, 5'd0, ACC_E};
                9'd27:  end_word = {OP_STORE, ST_RAW, END_PIVOT2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd28:  end_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd29:  end_word = {OP_SCALE, SC_L, END_5_1, 6'd0, SRC_END1, SH_16, TO_MEMORY, ACC_E};
                9'd30:  end_word = {OP_SCALE, SC_L, END_3_1, 6'd0, SRC_END1, SH_16, TO_MEMORY, ACC_D};
                9'd31:  end_word = {OP_MAC, MC_SUB_CONJ, END_3_0, END_3_0, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd32:  end_word = {OP_SCALE, SC_L, END_4_0, 6'd0, SRC_END0, SH_16, TO_MEMORY, ACC_C};
                9'd33:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd34:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_0, END_1_0, 4'd0, SH_22, 5'd0, ACC_E};
                9'd35:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ1, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd36:  end_word = {OP_MAC, MC_SUB_CONJ, END_3_0, END_2_0, 4'd0, SH_22, 5'd0, ACC_D};
                9'd37:  end_word = {OP_MAC, MC_SUB_CONJ, END_3_1, END_2_1, 4'd0, SH_22, 5'd0, ACC_D};
                9'd38:  end_word = {OP_SCALE, SC_L, END_4_1, 6'd0, SRC_END1, SH_16, TO_MEMORY, ACC_E};
                9'd39:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd40:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_0, END_2_0, 4'd0, SH_22, 5'd0, ACC_C};
                9'd41:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_1, END_2_1, 4'd0, SH_22, 5'd0, ACC_C};
                9'd42:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd43:  end_word = {OP_MAC, MC_SUB_CONJ, END_3_1, END_3_1, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd44:  end_word = {OP_SCALE, SC_L, END_4_2, 6'd0, SRC_END2, SH_16, TO_MEMORY, ACC_C};
                9'd45:  end_word = {OP_SCALE, SC_L, END_6_1, 6'd0, SRC_END1, SH_16, TO_MEMORY, ACC_E};
                9'd46:  end_word = {OP_SCALE, SC_L, END_3_2, 6'd0, SRC_END2, SH_16, TO_MEMORY, ACC_D};
                9'd47:  end_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd48:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd49:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_0, END_2_0, 4'd0, SH_22, 5'd0, ACC_C};
                9'd50:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_1, END_2_1, 4'd0, SH_22, 5'd0, ACC_C};
                9'd51:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd52:  end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END3, 3'd0, 5'd0, ACC_A};
                9'd53:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd54:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_1, END_2_1, 4'd0, SH_22, 5'd0, ACC_D};
                9'd55:  end_word = {OP_SCALE, SC_L, END_7_2, 6'd0, SRC_END2, SH_16, TO_MEMORY, ACC_E};
                9'd56:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ1, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd57:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_0, END_3_0, 4'd0, SH_22, 5'd0, ACC_E};
                9'd58:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_1, END_3_1, 4'd0, SH_22, 5'd0, ACC_E};
                9'd59:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_2, END_3_2, 4'd0, SH_22, 5'd0, ACC_E};
                9'd60:  end_word = {OP_STORE, ST_RAW, END_PIVOT3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd61:  end_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd62:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_0, END_4_0, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd63:  end_word = {OP_SCALE, SC_L, END_5_2, 6'd0, SRC_END2, SH_16, TO_MEMORY, ACC_C};
                9'd64:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_1, END_4_1, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd65:  end_word = {OP_MAC, MC_SUB_CONJ, END_4_2, END_4_2, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd66:  end_word = {OP_SCALE, SC_L, END_4_3, 6'd0, SRC_END3, SH_16, TO_MEMORY, ACC_E};
                9'd67:  end_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd68:  end_word = {OP_SCALE, SC_L, END_6_2, 6'd0, SRC_END2, SH_16, TO_MEMORY, ACC_D};
                9'd69:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd70:  end_word = {OP_MAC, MC_SUB_CONJ, END_7_2, END_3_2, 4'd0, SH_22, 5'd0, ACC_C};
                9'd71:  end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END4, 3'd0, 5'd0, ACC_A};
                9'd72:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd73:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_0, END_3_0, 4'd0, SH_22, 5'd0, ACC_E};
                9'd74:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_1, END_3_1, 4'd0, SH_22, 5'd0, ACC_E};
                9'd75:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_2, END_3_2, 4'd0, SH_22, 5'd0, ACC_E};
                9'd76:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd77:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_1, END_3_1, 4'd0, SH_22, 5'd0, ACC_D};
                9'd78:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_2, END_3_2, 4'd0, SH_22, 5'd0, ACC_D};
                9'd79:  end_word = {OP_STORE, ST_RAW, END_PIVOT4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd80:  end_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_Q};
                // every accumulator once the stationary chain has ended
                9'd81:  end_word = {OP_WAIT, WAIT_FRONT, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd82:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_0, END_5_0, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd83:  end_word = {OP_LOAD, LD_RAW, END_4_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd84:  end_word = {OP_SCALE, SC_L, END_7_3, 6'd0, SRC_END3, SH_16, TO_MEMORY, ACC_C};
                9'd85:  end_word = {OP_LOAD, LD_RAW, END_4_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd86:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd87:  end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_END4, SH_27, TO_BETA2, ACC_A};
                9'd88:  end_word = {OP_SCALE, SC_L, END_5_3, 6'd0, SRC_END3, SH_16, TO_MEMORY, ACC_E};
                9'd89:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_1, END_5_1, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd90:  end_word = {OP_SCALE, SC_L, END_6_3, 6'd0, SRC_END3, SH_16, TO_MEMORY, ACC_D};
                9'd91:  end_word = {OP_MAC, MC_SUB_CONJ, END_5_2, END_5_2, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd92:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd93:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_1, END_4_1, 4'd0, SH_22, 5'd0, ACC_A};
                9'd94:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_2, END_4_2, 4'd0, SH_22, 5'd0, ACC_A};
                9'd95:  end_word = {OP_MAC, MC_SUB_CONJ, END_6_3, END_4_3, 4'd0, SH_22, 5'd0, ACC_A};
                9'd96:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd97:  end_word = {OP_MAC, MC_SUB_CONJ, END_7_2, END_4_2, 4'd0, SH_22, 5'd0, ACC_E};
                9'd98:  end_word = {OP_MAC, MC_SUB_CONJ, END_7_3, END_4_3, 4'd0, SH_22, 5'd0, ACC_E};
                9'd99:  end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ1, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd100: end_word = {OP_MAC, MC_SUB_CONJ, END_5_0, END_4_0, 4'd0, SH_22, 5'd0, ACC_D};
                9'd101: end_word = {OP_MAC, MC_SUB_CONJ, END_5_1, END_4_1, 4'd0, SH_22, 5'd0, ACC_D};
                9'd102: end_word = {OP_MAC, MC_SUB_CONJ, END_5_2, END_4_2, 4'd0, SH_22, 5'd0, ACC_D};
                9'd103: end_word = {OP_MAC, MC_SUB_CONJ, END_5_3, END_4_3, 4'd0, SH_22, 5'd0, ACC_D};
                9'd104: end_word = {OP_SCALE, SC_L, END_8_3, 6'd0, SRC_END3, SH_16, TO_MEMORY, ACC_C};
                9'd105: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_END4, SH_27, TO_BETA1, ACC_B};
                9'd106: end_word = {OP_MAC, MC_SUB_CONJ, END_5_3, END_5_3, 4'd0, SH_22, 5'd0, ACC_Q};
                9'd107: end_word = {OP_SCALE, SC_L, END_7_4, 6'd0, SRC_END4, SH_16, TO_MEMORY, ACC_E};
                9'd108: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd109: end_word = {OP_MAC, MC_SUB_CONJ, END_8_3, END_4_3, 4'd0, SH_22, 5'd0, ACC_C};
                9'd110: end_word = {OP_SCALE, SC_L, END_5_4, 6'd0, SRC_END4, SH_16, TO_MEMORY, ACC_D};
                9'd111: end_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd112: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd113: end_word = {OP_SCALE, SC_L, END_6_4, 6'd0, SRC_END4, SH_16, TO_MEMORY, ACC_A};
                9'd114: end_word = {OP_LOAD, LD_RAW, END_2_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd115: end_word = {OP_SCALE, SC_L, END_8_4, 6'd0, SRC_END4, SH_16, TO_MEMORY, ACC_C};
                9'd116: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ2, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd117: end_word = {OP_MAC, MC_SUB_CONJ, END_7_2, END_5_2, 4'd0, SH_22, 5'd0, ACC_D};
                9'd118: end_word = {OP_MAC, MC_SUB_CONJ, END_7_3, END_5_3, 4'd0, SH_22, 5'd0, ACC_D};
                9'd119: end_word = {OP_MAC, MC_SUB_CONJ, END_7_4, END_5_4, 4'd0, SH_22, 5'd0, ACC_D};
                9'd120: end_word = {OP_DIV, DIV_END, 6'd0, 6'd0, SRC_END5, 3'd0, 5'd0, ACC_A};
                9'd121: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ1, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd122: end_word = {OP_MAC, MC_SUB_CONJ, END_6_1, END_5_1, 4'd0, SH_22, 5'd0, ACC_A};
                9'd123: end_word = {OP_MAC, MC_SUB_CONJ, END_6_2, END_5_2, 4'd0, SH_22, 5'd0, ACC_A};
                9'd124: end_word = {OP_MAC, MC_SUB_CONJ, END_6_3, END_5_3, 4'd0, SH_22, 5'd0, ACC_A};
                9'd125: end_word = {OP_MAC, MC_SUB_CONJ, END_6_4, END_5_4, 4'd0, SH_22, 5'd0, ACC_A};
                9'd126: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ3, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd127: end_word = {OP_MAC, MC_SUB_CONJ, END_8_3, END_5_3, 4'd0, SH_22, 5'd0, ACC_C};
                9'd128: end_word = {OP_MAC, MC_SUB_CONJ, END_8_4, END_5_4, 4'd0, SH_22, 5'd0, ACC_C};
                9'd129: end_word = {OP_SCALE, SC_L, END_7_5, 6'd0, SRC_END5, SH_16, TO_MEMORY, ACC_D};
                9'd130: end_word = {OP_LOAD, LD_RAW, END_3_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd131: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_END2, SH_27, TO_BETA1, ACC_E};
                9'd132: end_word = {OP_SCALE, SC_L, END_6_5, 6'd0, SRC_END5, SH_16, TO_MEMORY, ACC_A};
                9'd133: end_word = {OP_LOAD, LD_RAW, END_8_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd134: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_END3, SH_27, TO_BETA1, ACC_D};
                9'd135: end_word = {OP_LOAD, LD_RAW, END_7_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd136: end_word = {OP_LOAD, LD_RAW, END_5_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd137: end_word = {OP_SCALE, SC_L, END_9_4, 6'd0, SRC_END4, SH_16, TO_MEMORY, ACC_B};
                9'd138: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_Y5, SH_27, TO_BETA2, ACC_A};
                9'd139: end_word = {OP_LOAD, LD_RAW, END_2_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd140: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_E};
                9'd141: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ5, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd142: end_word = {OP_SCALE, SC_L, END_8_5, 6'd0, SRC_END5, SH_16, TO_MEMORY, ACC_C};
                9'd143: end_word = {OP_LOAD, LD_RAW, END_7_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd144: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_END5, SH_27, TO_BETA4, ACC_D};
                9'd145: end_word = {OP_LOAD, LD_RAW, END_6_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd146: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END2, SH_27, TO_BETA2, ACC_B};
                9'd147: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_E};
                9'd148: end_word = {OP_LOAD, LD_LAG, 6'd0, CONJ4, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd149: end_word = {OP_MAC, MC_SUB_CONJ, END_9_4, END_5_4, 4'd0, SH_22, 5'd0, ACC_D};
                9'd150: end_word = {OP_SCALE, SC_L, END_10_5, 6'd0, SRC_END5, SH_16, TO_MEMORY, ACC_A};
                9'd151: end_word = {OP_LOAD, LD_RAW, END_3_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd152: end_word = {OP_LOAD, LD_RAW, END_4_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd153: end_word = {OP_STORE, ST_RAW, END_PIVOT5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_Q};
                9'd154: end_word = {OP_LOAD, LD_RAW, END_9_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd155: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END3, SH_27, TO_BETA3, ACC_B};
                9'd156: end_word = {OP_LOAD, LD_RAW, END_6_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd157: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_A};
                9'd158: end_word = {OP_LOAD, LD_RAW, END_1_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd159: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_Y5, SH_27, TO_BETA3, ACC_C};
                9'd160: end_word = {OP_LOAD, LD_RAW, END_10_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd161: end_word = {OP_SCALE, SC_L, END_9_5, 6'd0, SRC_END5, SH_16, TO_MEMORY, ACC_D};
                9'd162: end_word = {OP_LOAD, LD_RAW, END_8_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd163: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_B};
                9'd164: end_word = {OP_LOAD, LD_RAW, END_6_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd165: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_C};
                9'd166: end_word = {OP_LOAD, LD_RAW, END_4_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd167: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_Y5, SH_27, TO_BETA3, ACC_D};
                9'd168: end_word = {OP_LOAD, LD_RAW, END_5_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd169: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_B};
                9'd170: end_word = {OP_LOAD, LD_RAW, END_6_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd171: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_END4, SH_27, TO_BETA3, ACC_E};
                9'd172: end_word = {OP_LOAD, LD_RAW, END_7_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd173: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END4, SH_27, TO_BETA4, ACC_C};
                9'd174: end_word = {OP_LOAD, LD_RAW, END_3_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd175: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END1, SH_27, TO_BETA1, ACC_A};
                9'd176: end_word = {OP_LOAD, LD_RAW, END_5_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd177: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_END5, SH_27, TO_BETA3, ACC_D};
                9'd178: end_word = {OP_LOAD, LD_RAW, END_7_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_D};
                9'd179: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_END3, SH_27, TO_BETA2, ACC_C};
                9'd180: end_word = {OP_LOAD, LD_RAW, END_5_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd181: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_END5, SH_27, TO_BETA2, ACC_A};
                9'd182: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_E};
                // every later coefficient lands before the right half reads it
                9'd183: end_word = {OP_WAIT, WAIT_MARK, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd184: end_word = {OP_LOAD, LD_RAW, END_5_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd185: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_END5, SH_27, TO_BETA1, ACC_C};
                9'd186: end_word = {OP_LOAD, LD_RAW, END_6_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_E};
                9'd187: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_Y5, SH_27, TO_BETA2, ACC_B};
                9'd188: end_word = {OP_LOAD, LD_RAW, END_8_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd189: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END5, SH_27, TO_BETA5, ACC_A};
                9'd190: end_word = {OP_LOAD, LD_RAW, END_9_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd191: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_Y5, SH_27, TO_BETA1, ACC_E};
                9'd192: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_Y5, SH_27, TO_BETA3, ACC_D};
                9'd193: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_C};
                9'd194: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_B};
                // end rows complete
                9'd195: end_word = {OP_WAIT, WAIT_ROWS, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd196: end_word = {OP_WAIT, WAIT_FILTER, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                // taps of the stationary row, then of the end rows
                9'd197: end_word = {OP_LOAD, LD_RAW, C54, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd198: end_word = {OP_LOAD, LD_RAW, C53, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd199: end_word = {OP_LOAD, LD_RAW, C52, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd200: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_A};
                9'd201: end_word = {OP_LOAD, LD_RAW, C51, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd202: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_B};
                9'd203: end_word = {OP_LOAD, LD_RAW, C50, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd204: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_C};
                9'd205: end_word = {OP_LOAD, LD_PIVOT, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd206: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_A};
                9'd207: end_word = {OP_LOAD, LD_RAW, END_PIVOT0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd208: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_B};
                9'd209: end_word = {OP_LOAD, LD_RAW, END_1_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd210: end_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_16, TO_GAIN, ACC_C};
                9'd211: end_word = {OP_LOAD, LD_RAW, END_2_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd212: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_END0, SH_16, TO_GAIN, ACC_A};
                9'd213: end_word = {OP_LOAD, LD_RAW, END_3_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd214: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd215: end_word = {OP_LOAD, LD_RAW, END_4_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd216: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd217: end_word = {OP_LOAD, LD_RAW, END_5_0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd218: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd219: end_word = {OP_LOAD, LD_RAW, END_PIVOT1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd220: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd221: end_word = {OP_LOAD, LD_RAW, END_2_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd222: end_word = {OP_SCALE, SC_L, ROW_END0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd223: end_word = {OP_LOAD, LD_RAW, END_3_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd224: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_END1, SH_16, TO_GAIN, ACC_A};
                9'd225: end_word = {OP_LOAD, LD_RAW, END_4_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd226: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd227: end_word = {OP_LOAD, LD_RAW, END_5_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd228: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd229: end_word = {OP_LOAD, LD_RAW, END_6_1, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd230: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd231: end_word = {OP_LOAD, LD_RAW, END_PIVOT2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd232: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd233: end_word = {OP_LOAD, LD_RAW, END_3_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd234: end_word = {OP_SCALE, SC_L, ROW_END1, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd235: end_word = {OP_LOAD, LD_RAW, END_4_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd236: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_END2, SH_16, TO_GAIN, ACC_A};
                9'd237: end_word = {OP_LOAD, LD_RAW, END_5_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd238: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd239: end_word = {OP_LOAD, LD_RAW, END_6_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd240: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd241: end_word = {OP_LOAD, LD_RAW, END_7_2, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd242: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd243: end_word = {OP_LOAD, LD_RAW, END_PIVOT3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd244: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd245: end_word = {OP_LOAD, LD_RAW, END_4_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd246: end_word = {OP_SCALE, SC_L, ROW_END2, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd247: end_word = {OP_LOAD, LD_RAW, END_5_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd248: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_END3, SH_16, TO_GAIN, ACC_A};
                9'd249: end_word = {OP_LOAD, LD_RAW, END_6_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd250: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd251: end_word = {OP_LOAD, LD_RAW, END_7_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd252: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd253: end_word = {OP_LOAD, LD_RAW, END_8_3, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd254: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd255: end_word = {OP_LOAD, LD_RAW, END_PIVOT4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd256: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd257: end_word = {OP_LOAD, LD_RAW, END_5_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd258: end_word = {OP_SCALE, SC_L, ROW_END3, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd259: end_word = {OP_LOAD, LD_RAW, END_6_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd260: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_END4, SH_16, TO_GAIN, ACC_A};
                9'd261: end_word = {OP_LOAD, LD_RAW, END_7_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd262: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd263: end_word = {OP_LOAD, LD_RAW, END_8_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd264: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd265: end_word = {OP_LOAD, LD_RAW, END_9_4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd266: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd267: end_word = {OP_LOAD, LD_RAW, END_PIVOT5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd268: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd269: end_word = {OP_LOAD, LD_RAW, END_6_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd270: end_word = {OP_SCALE, SC_L, ROW_END4, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd271: end_word = {OP_LOAD, LD_RAW, END_7_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd272: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_END5, SH_16, TO_GAIN, ACC_A};
                9'd273: end_word = {OP_LOAD, LD_RAW, END_8_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                9'd274: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_B};
                9'd275: end_word = {OP_LOAD, LD_RAW, END_9_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B};
                9'd276: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_C};
                9'd277: end_word = {OP_LOAD, LD_RAW, END_10_5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_C};
                9'd278: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A};
                9'd279: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B};
                9'd280: end_word = {OP_SCALE, SC_L, ROW_END5, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_C};
                9'd281: end_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
                default: end_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A};
            endcase
        end
    endfunction

    // the unit's own program in the engine's format
    function [32:0] own_word(input [17:0] value);
        begin
            own_word = {value[17:15], value[14:12], value[11:6], value[5:0], 2'b00, value[1:0],
                        (value[17:15] == OP_SCALE) ? SH_16 : SH_22, TO_MEMORY, ACC_A};
        end
    endfunction

    // rnd(x, k), ties away from zero, as floor((floor((x - s) / 2^(k-1)) + 1) / 2) with s = 1 for x < 0.
    // x is shifted with one fraction bit more, so that k = 0 gives x itself. The result is the upper 34
    // bits of the shifted value plus a round-up bit, which is added a stage later to keep the carry
    // chain out of the shifter's stage.
    function [34:0] shifted_pair(input signed [50:0] value, input [4:0] shift);
        reg signed [51:0] widened;
        reg signed [51:0] shifted;
        reg               exact;
        begin
            widened = {value, 1'b0};
            shifted = widened >>> shift;
            exact = ((widened & ~({52{1'b1}} << shift)) == 52'd0);
            shifted_pair = {shifted[34:1], shifted[0] && !(value[50] && exact)};
        end
    endfunction
    // the shift of a rounding code, decoded a stage ahead of the rounder
    function [4:0] round_amount(input [2:0] code);
        begin
            case (code)
                SH_22: round_amount = 5'd22;
                SH_16: round_amount = 5'd16;
                SH_27: round_amount = 5'd27;
                default: round_amount = 5'd0;
            endcase
        end
    endfunction

    function [31:0] saturated24(input signed [33:0] value);
        begin
            if (value > 34'sd8388607)
                saturated24 = 32'h007fffff;
            else if (value < -34'sd8388608)
                saturated24 = 32'hff800000;
            else
                saturated24 = value[31:0];
        end
    endfunction

    function signed [24:0] clamped25(input signed [31:0] value);
        begin
            if (value > 32'sd16777215)
                clamped25 = 25'sd16777215;
            else if (value < -32'sd16777216)
                clamped25 = -25'sd16777216;
            else
                clamped25 = value[24:0];
        end
    endfunction

    // sat24(rnd(x * 4^e, 8)), and sat24(rnd(rnd(x, 2), 8)) for e = -1
    function [31:0] normalized(input [31:0] value, input signed [4:0] exponent);
        reg signed [61:0] scaled;
        reg signed [61:0] bias;
        reg signed [61:0] result;
        begin
            if (exponent < 0)
                scaled = ($signed({{30{value[31]}}, value}) + 62'sd2 - $signed({61'd0, value[31]})) >>> 2;
            else
                scaled = $signed({{30{value[31]}}, value}) <<< {exponent[3:0], 1'b0};
            bias = 62'sd127 + $signed({61'd0, ~scaled[61]});
            result = (scaled + bias) >>> 8;
            if (result > 62'sd8388607)
                normalized = 32'h007fffff;
            else if (result < -62'sd8388608)
                normalized = 32'hff800000;
            else
                normalized = result[31:0];
        end
    endfunction

    // G entry: sat16(rnd(v, 8))
    function [15:0] g_entry(input [31:0] value);
        reg signed [31:0] result;
        begin
            result = ($signed(value) + 32'sd127 + $signed({31'd0, ~value[31]})) >>> 8;
            if (result > 32'sd32767)
                g_entry = 16'h7fff;
            else if (result < -32'sd32768)
                g_entry = 16'h8000;
            else
                g_entry = result[15:0];
        end
    endfunction

    reg  [2:0]  state;
    reg  [8:0]  pc;
    reg  [8:0]  end_pc;
    reg         owner_end;
    reg         owner_held;
    reg  [1:0]  step;
    reg  [1:0]  mac_pace;
    reg         second_pending;
    reg         second_square;
    reg         second_stationary;
    reg         second_negative;
    reg signed [24:0] second_a;
    reg signed [24:0] second_b;
    reg  [3:0]  word_count;
    reg         engine_pending;
    wire        datapath_clk;

    // instruction fields
    wire        engine_mode = (state == ENGINE);
    wire [32:0] stationary_word = engine_word(pc);
    wire [32:0] chain_word = end_word(end_pc);
    wire [2:0]  stationary_op = stationary_word[32:30];
    wire [2:0]  chain_op = chain_word[32:30];
    wire [17:0] own_program_word = program_word(pc[6:0]);
    wire [32:0] own_instruction = own_word(own_program_word);
    wire [32:0] instruction = !engine_mode ? own_instruction : owner_end ? chain_word : stationary_word;
    wire [2:0]  op = instruction[32:30];
    wire [2:0]  mode = instruction[29:27];
    wire [5:0]  address_a = instruction[26:21];
    wire [5:0]  address_b = instruction[20:15];
    wire [3:0]  source = instruction[14:11];
    wire [2:0]  shift_code = instruction[10:8];
    wire [4:0]  target = instruction[7:3];
    wire [2:0]  dest = instruction[2:0];
    wire        running = (state == RUN) || engine_mode;

    // F port
    reg         memory_enable;
    reg         memory_write;
    reg  [5:0]  memory_address;
    reg  [63:0] memory_write_data;
    wire [63:0] memory_read_data;

    mem_sp_64x64 u_mem_f (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data),
        .read_data(memory_read_data)
    );

    // runs during reset as well, so that the root unit's flops clear from any start value
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(state != IDLE || !rst_n),
        .test_mode(test_mode),
        .gated_clk(datapath_clk)
    );

    // pipeline tokens
    reg  [READ_LATENCY-1:0] load_token;
    reg  [READ_LATENCY-1:0] fetch_a_token;
    reg  [READ_LATENCY-1:0] fetch_b_token;
    reg  [READ_LATENCY-1:0] output_token;
    reg  [2:0]  load_mode [0:READ_LATENCY-1];
    reg  [2:0]  load_dest [0:READ_LATENCY-1];
    reg  [3:0]  load_index [0:READ_LATENCY-1];
    reg  [2:0]  fetch_mode [0:READ_LATENCY-1];
    reg  [2:0]  fetch_y [0:READ_LATENCY-1];
    reg  [2:0]  fetch_dest [0:READ_LATENCY-1];
    reg  [2:0]  fetch_shift [0:READ_LATENCY-1];
    reg  [3:0]  output_index [0:READ_LATENCY-1];
    wire        load_arrived = load_token[READ_LATENCY-1];
    wire        fetch_a_arrived = fetch_a_token[READ_LATENCY-1];
    wire        fetch_b_arrived = fetch_b_token[READ_LATENCY-1];
    wire        output_arrived = output_token[READ_LATENCY-1];
    wire [2:0]  load_arrived_mode = load_mode[READ_LATENCY-1];
    wire [2:0]  load_arrived_dest = load_dest[READ_LATENCY-1];
    wire [3:0]  load_arrived_index = load_index[READ_LATENCY-1];
    wire [2:0]  fetch_arrived_mode = fetch_mode[READ_LATENCY-1];
    wire [2:0]  fetch_arrived_y = fetch_y[READ_LATENCY-1];
    wire [3:0]  output_arrived_index = output_index[READ_LATENCY-1];
    integer     stage;

    // product stages; a scale carries its destination to the round stage
    reg         product_active;
    reg  [1:0]  product_count;
    reg  [2:0]  product_mode;
    reg  [2:0]  product_dest;
    reg  [2:0]  product_shift;
    reg         issue_valid;
    reg         issue_first;
    reg         issue_last;
    reg         issue_imag;
    reg         issue_scale;
    reg  [2:0]  issue_dest;
    reg  [2:0]  issue_shift;
    reg  [10:0] issue_tag;
    reg         multiply_valid;
    reg         multiply_first;
    reg         multiply_last;
    reg         multiply_imag;
    reg         multiply_scale;
    reg  [2:0]  multiply_dest;
    reg  [2:0]  multiply_shift;
    reg  [10:0] multiply_tag;
    reg         pair_valid;
    reg         pair_imag;
    reg         pair_scale;
    reg  [2:0]  pair_dest;
    reg  [4:0]  pair_amount;
    reg  [10:0] pair_tag;
    reg         round_valid;
    reg         round_imag;
    reg         round_scale;
    reg  [2:0]  round_dest;
    reg  [10:0] round_tag;
    reg         finish_valid;
    reg  [2:0]  finish_dest;
    reg  [10:0] finish_tag;

    // datapath registers
    reg signed [4:0]  exponent;
    reg        [11:0] tag;
    // sat24 entries give mul22 terms within 2^47 / 2^22, so a row (at most four terms) stays within 2^23 + 2^27,
    // a pivot (T_0 < 2^22 less five squares) within 2^22 + 5 * 2^25 < 2^28, and a table sum within 2^25
    reg signed [28:0] accumulator_real;
    reg signed [28:0] accumulator_imag;
    reg signed [28:0] second_real;
    reg signed [28:0] second_imag;
    reg signed [28:0] third_real;
    reg signed [28:0] third_imag;
    reg signed [28:0] fourth_real;
    reg signed [28:0] fourth_imag;
    reg signed [28:0] fifth_real;
    reg signed [28:0] fifth_imag;
    reg signed [28:0] pivot_sum;
    reg signed [28:0] end_pivot_sum;
    reg        [63:0] operand_a_fetch;
    reg        [63:0] operand_a;
    reg        [63:0] operand_b;
    reg signed [24:0] multiplier_a;
    reg signed [24:0] multiplier_b;
    reg               multiplier_negative;
    reg signed [49:0] product;
    reg               product_negative;
    reg signed [50:0] kept_product;
    reg signed [50:0] pair_sum;
    reg signed [33:0] round_base;
    reg               round_up;
    reg        [31:0] result_real;
    reg        [31:0] result_imag;
    reg        [23:0] y_value [0:5];
    reg        [5:0]  y_valid;
    reg        [23:0] end_root [0:5];
    reg        [5:0]  end_valid;
    reg               floored;

    // tag: destination and F address
    wire [4:0]  finish_target = finish_tag[10:6];
    wire [5:0]  finish_address = finish_tag[5:0];
    wire        finish_to_memory = finish_valid && (finish_target == TO_MEMORY);

    assign engine_result_target = finish_target;
    assign engine_result_row = finish_address[2:0];
    assign engine_result = {result_imag, result_real};
    assign engine_gain = y_value[5];
    assign engine_end_gains = {end_root[5], end_root[4], end_root[3], end_root[2], end_root[1], end_root[0]};

    function [6:0] dest_bit(input [2:0] value);
        begin
            case (value)
                ACC_A: dest_bit = 7'b0000001;
                ACC_B: dest_bit = 7'b0000010;
                ACC_P: dest_bit = 7'b0000100;
                ACC_Q: dest_bit = 7'b0001000;
                ACC_C: dest_bit = 7'b0010000;
                ACC_D: dest_bit = 7'b0100000;
                default: dest_bit = 7'b1000000;
            endcase
        end
    endfunction

    // accumulators with a value still on its way
    reg  [6:0]  dest_busy;
    reg         write_hazard_a;
    reg         write_hazard_b;

    wire        issue_writes = issue_valid && !issue_scale;
    wire        multiply_writes = multiply_valid && !multiply_scale;
    wire        pair_writes = pair_valid && !pair_scale;
    wire        round_writes = round_valid && !round_scale;

    function pending_write(input valid, input scale, input [10:0] scale_tag, input [5:0] address);
        begin
            pending_write = valid && scale && (scale_tag[10:6] == TO_MEMORY) && (scale_tag[5:0] == address);
        end
    endfunction

    always @(*) begin
        dest_busy = 7'd0;
        for (stage = 0; stage < READ_LATENCY; stage = stage + 1) begin
            dest_busy = dest_busy | ({7{load_token[stage]}} & dest_bit(load_dest[stage]));
            dest_busy = dest_busy | ({7{fetch_a_token[stage] | fetch_b_token[stage]}} & dest_bit(fetch_dest[stage]));
        end
        dest_busy = dest_busy | ({7{product_active}} & dest_bit(product_dest));
        dest_busy = dest_busy | ({7{issue_writes}} & dest_bit(issue_dest));
        dest_busy = dest_busy | ({7{multiply_writes}} & dest_bit(multiply_dest));
        dest_busy = dest_busy | ({7{pair_writes}} & dest_bit(pair_dest));
        dest_busy = dest_busy | ({7{round_writes}} & dest_bit(round_dest));
        write_hazard_a = pending_write(issue_valid, issue_scale, issue_tag, address_a) ||
                         pending_write(multiply_valid, multiply_scale, multiply_tag, address_a) ||
                         pending_write(pair_valid, pair_scale, pair_tag, address_a) ||
                         pending_write(round_valid, round_scale, round_tag, address_a) ||
                         pending_write(finish_valid, 1'b1, finish_tag, address_a);
        write_hazard_b = pending_write(issue_valid, issue_scale, issue_tag, address_b) ||
                         pending_write(multiply_valid, multiply_scale, multiply_tag, address_b) ||
                         pending_write(pair_valid, pair_scale, pair_tag, address_b) ||
                         pending_write(round_valid, round_scale, round_tag, address_b) ||
                         pending_write(finish_valid, 1'b1, finish_tag, address_b);
    end

    wire pipeline_busy = (|load_token) | (|fetch_a_token) | (|fetch_b_token) | product_active | second_pending |
                         issue_valid | multiply_valid | pair_valid | round_valid | finish_valid;

    // pivots of the two root units, floored below 256: the stationary unit takes the real part of A
    // in the first program and the pivot sum in the second, the end unit the end pivot sum
    wire signed [28:0] pivot_source = engine_mode ? pivot_sum : accumulator_real;
    wire        pivot_floored = (pivot_source < 29'sd256);
    wire [22:0] pivot = pivot_floored ? 23'd256 : pivot_source[22:0];
    wire        end_pivot_floored = (end_pivot_sum < 29'sd256);
    wire [22:0] end_pivot = end_pivot_floored ? 23'd256 : end_pivot_sum[22:0];

    wire        root_busy;
    wire        root_done;
    wire [23:0] root;
    reg  [2:0]  root_index;
    wire        end_root_busy;
    wire        end_root_done;
    wire [23:0] end_root_value;
    reg  [2:0]  end_root_index;

    // sequencer conditions
    wire        port_free = !finish_to_memory;

    function is_memory_load(input [2:0] code);
        begin
            is_memory_load = (code == LD_DIAG_LOW) || (code == LD_DIAG_HIGH) || (code == LD_OFF) ||
                             (code == LD_RAW);
        end
    endfunction

    // lag whose valid bit an entry waits for; the tail powers come with s0
    function [2:0] entry_lag(input [3:0] code);
        begin
            if (code < 4'd6)
                entry_lag = code[2:0];
            else if (code < 4'd8)
                entry_lag = 3'd0;
            else if (code == 4'd8)
                entry_lag = 3'd1;
            else
                entry_lag = code[2:0];
        end
    endfunction

    wire [7:0]  lags_valid = {2'b00, products_valid};
    wire [7:0]  roots_valid = {2'b11, y_valid};
    wire        multiplier_free = !product_active && !fetch_b_arrived;
    // a square starts when the real part of the scale has landed and the imaginary part is in rounding
    wire        scale_landing = !(issue_valid && issue_scale) && !(multiply_valid && multiply_scale) &&
                                !(pair_valid && pair_scale) && (!(round_valid && round_scale) || round_imag);

    reg         betas_held;
    wire [7:0]  ends_valid = {2'b00, end_valid};
    wire [2:0]  stationary_op_mode = stationary_word[29:27];
    wire [3:0]  stationary_source = stationary_word[14:11];
    wire [2:0]  stationary_dest = stationary_word[2:0];
    wire [2:0]  stationary_lag = entry_lag(stationary_word[18:15]);
    wire [5:0]  stationary_address = stationary_word[26:21];
    wire        stationary_hazard = pending_write(issue_valid, issue_scale, issue_tag, stationary_address) ||
                                    pending_write(multiply_valid, multiply_scale, multiply_tag, stationary_address) ||
                                    pending_write(pair_valid, pair_scale, pair_tag, stationary_address) ||
                                    pending_write(round_valid, round_scale, round_tag, stationary_address) ||
                                    pending_write(finish_valid, 1'b1, finish_tag, stationary_address);
    wire        stationary_root_known = roots_valid[stationary_source[2:0]];
    wire        stationary_dest_busy = |(dest_busy & dest_bit(stationary_dest));
    reg         stationary_start;

    // Start of the stationary word at its first step, by the same conditions as below. A square takes
    // the result of the scale before it, so no scale or square of one stream may start while the
    // other stream's next word is its square.
    always @(*) begin
        case (stationary_op)
            OP_LOAD: stationary_start = ((stationary_op_mode != LD_LAG) || lags_valid[stationary_lag]) &&
                                        !stationary_dest_busy &&
                                        (!is_memory_load(stationary_op_mode) || (port_free && !stationary_hazard));
            OP_MAC: stationary_start = (mac_pace == 2'd0) && port_free && !stationary_hazard;
            OP_STORE: stationary_start = port_free && !stationary_dest_busy;
            OP_SCALE: stationary_start = multiplier_free && !second_pending && stationary_root_known &&
                                         !stationary_dest_busy && (chain_op != OP_SQUARE);
            OP_SQUARE: stationary_start = multiplier_free && !second_pending && scale_landing && (chain_op != OP_SQUARE);
            OP_DIV: stationary_start = !root_busy && !dest_busy[2];
            OP_WAIT:
                case (stationary_op_mode)
                    WAIT_FILTER: stationary_start = engine_filter;
                    WAIT_ROWS: stationary_start = !pipeline_busy;
                    WAIT_ROOT: stationary_start = stationary_root_known;
                    WAIT_MARK: stationary_start = 1'b1;
                    default: stationary_start = betas_held;
                endcase
            default: stationary_start = 1'b0;
        endcase
    end

    // the end word's start at its first step, formed beside the stationary word's so that the
    // program counters do not wait for the selected word
    wire [2:0]  chain_op_mode = chain_word[29:27];
    wire [3:0]  chain_source = chain_word[14:11];
    wire [2:0]  chain_lag = entry_lag(chain_word[18:15]);
    wire [5:0]  chain_address = chain_word[26:21];
    wire        chain_hazard = pending_write(issue_valid, issue_scale, issue_tag, chain_address) ||
                               pending_write(multiply_valid, multiply_scale, multiply_tag, chain_address) ||
                               pending_write(pair_valid, pair_scale, pair_tag, chain_address) ||
                               pending_write(round_valid, round_scale, round_tag, chain_address) ||
                               pending_write(finish_valid, 1'b1, finish_tag, chain_address);
    wire        chain_root_known = chain_source[3] ? ends_valid[chain_source[2:0]] : roots_valid[chain_source[2:0]];
    wire        chain_dest_busy = |(dest_busy & dest_bit(chain_word[2:0]));
    reg         chain_start;

    always @(*) begin
        case (chain_op)
            OP_LOAD: chain_start = ((chain_op_mode != LD_LAG) || lags_valid[chain_lag]) && !chain_dest_busy &&
                                   (!is_memory_load(chain_op_mode) || (port_free && !chain_hazard));
            OP_MAC: chain_start = (mac_pace == 2'd0) && port_free && !chain_hazard;
            OP_STORE: chain_start = port_free && !chain_dest_busy;
            OP_SCALE: chain_start = multiplier_free && !second_pending && chain_root_known && !chain_dest_busy &&
                                    (stationary_op != OP_SQUARE);
            OP_SQUARE: chain_start = multiplier_free && !second_pending && scale_landing && (stationary_op != OP_SQUARE);
            OP_DIV: chain_start = !end_root_busy && !dest_busy[3];
            OP_WAIT:
                case (chain_op_mode)
                    WAIT_FILTER: chain_start = engine_filter;
                    WAIT_ROWS: chain_start = !pipeline_busy;
                    WAIT_ROOT: chain_start = chain_root_known;
                    WAIT_MARK: chain_start = 1'b1;
                    default: chain_start = betas_held;
                endcase
            default: chain_start = 1'b0;
        endcase
    end

    // The stationary stream has the sequencer in every cycle in which its word can start; the end
    // stream takes every other cycle, and a multiply-accumulate keeps it for its second step.
    always @(*)
        owner_end = engine_mode && ((step != 2'd0) ? owner_held : !stationary_start);

    // second step of a multiply-accumulate, on the word of the stream that holds the sequencer
    wire [32:0] held_word = owner_held ? chain_word : stationary_word;
    wire [5:0]  held_address_b = held_word[20:15];
    wire        held_hazard_b = pending_write(issue_valid, issue_scale, issue_tag, held_address_b) ||
                                pending_write(multiply_valid, multiply_scale, multiply_tag, held_address_b) ||
                                pending_write(pair_valid, pair_scale, pair_tag, held_address_b) ||
                                pending_write(round_valid, round_scale, round_tag, held_address_b) ||
                                pending_write(finish_valid, 1'b1, finish_tag, held_address_b);
    wire        held_second_done = (step == 2'd1) && (held_word[32:30] == OP_MAC) &&
                                   (held_word[29] || (port_free && !held_hazard_b));
    wire        stationary_advance = (step == 2'd0) ? stationary_start && (stationary_op != OP_MAC) :
                                                      !owner_held && held_second_done;
    wire        chain_advance = (step == 2'd0) ? !stationary_start && chain_start && (chain_op != OP_MAC) :
                                                 owner_held && held_second_done;

    wire [2:0]  lag = entry_lag(address_b[3:0]);
    wire        memory_load = is_memory_load(mode);
    wire        lag_ready = (mode != LD_LAG) || lags_valid[lag];
    wire        load_go = running && (op == OP_LOAD) && lag_ready && !(|(dest_busy & dest_bit(dest))) &&
                          (!memory_load || (port_free && !write_hazard_a));
    wire        mac_a_go = running && (op == OP_MAC) && (step == 2'd0) && (mac_pace == 2'd0) && port_free &&
                           !write_hazard_a;
    wire        mac_b_go = running && (op == OP_MAC) && (step == 2'd1) &&
                           (mode[2] || (port_free && !write_hazard_b));
    wire        mac_go = (op == OP_MAC) && ((step == 2'd0) ? mac_a_go : (step == 2'd1) ? mac_b_go : running);
    wire        store_go = running && (op == OP_STORE) && port_free && !(|(dest_busy & dest_bit(dest)));
    wire        source_ready = source[3] ? ends_valid[source[2:0]] : roots_valid[source[2:0]];
    wire        square_pending = engine_mode && (owner_end ? (stationary_op == OP_SQUARE) : (chain_op == OP_SQUARE));
    wire        scale_first = running && (op == OP_SCALE) && multiplier_free && !second_pending && source_ready &&
                              !(|(dest_busy & dest_bit(dest))) && !square_pending;
    wire        square_first = running && (op == OP_SQUARE) && multiplier_free && !second_pending && scale_landing &&
                               !square_pending;
    wire        issue_first_product = scale_first || square_first;
    wire        end_div = engine_mode && (mode == DIV_END);
    wire        div_go = running && (op == OP_DIV) && !end_div && !root_busy &&
                         !(|(dest_busy & dest_bit(engine_mode ? ACC_P : ACC_A)));
    wire        end_div_go = running && (op == OP_DIV) && end_div && !end_root_busy && !dest_busy[3];
    reg         wait_go;

    always @(*) begin
        case (mode)
            WAIT_FILTER: wait_go = engine_filter;
            WAIT_ROWS: wait_go = !pipeline_busy;
            WAIT_ROOT: wait_go = source_ready;
            WAIT_MARK: wait_go = 1'b1;
            default: wait_go = betas_held;
        endcase
    end

    // a word ends in the cycle it starts, but for a multiply-accumulate
    reg         word_start;

    always @(*) begin
        case (op)
            OP_LOAD: word_start = load_go;
            OP_MAC: word_start = mac_go && (step == 2'd0);
            OP_STORE: word_start = store_go;
            OP_SCALE, OP_SQUARE: word_start = issue_first_product;
            OP_DIV: word_start = div_go || end_div_go;
            OP_WAIT: word_start = running && wait_go;
            default: word_start = 1'b0;
        endcase
    end

    wire        word_done = (op == OP_MAC) ? mac_go && (step == 2'd1) : word_start;

    // front pass end
    wire front_done_next = engine_mode && (stationary_op == OP_WAIT) && betas_held && !engine_filter;
    wire stationary_beta_last = round_valid && round_scale && round_imag && (round_tag[10:6] == TO_BETA5) &&
                                (round_tag[2:0] == 3'd0);

    reciprocal_sqrt u_reciprocal_sqrt (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .start(div_go),
        .pivot(pivot),
        .busy(root_busy),
        .done(root_done),
        .root(root)
    );

    reciprocal_sqrt u_end_reciprocal_sqrt (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .start(end_div_go),
        .pivot(end_pivot),
        .busy(end_root_busy),
        .done(end_root_done),
        .root(end_root_value)
    );

    // largest loaded diagonal sets the exponent: bitlen(D) of the non-negative diagonal entries
    reg  [30:0] diagonal_bits;
    reg  [4:0]  diagonal_length;
    reg signed [5:0] exponent_next;
    integer     bit_index;

    always @(*) begin
        diagonal_bits = (estimate_cov[30:0] & {31{~estimate_cov[31]}}) |
                        (estimate_cov[62:32] & {31{~estimate_cov[63]}}) |
                        (estimate_cov[94:64] & {31{~estimate_cov[95]}}) |
                        (estimate_cov[126:96] & {31{~estimate_cov[127]}});
        diagonal_length = 5'd0;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
            if (diagonal_bits[bit_index])
                diagonal_length = bit_index[4:0] + 5'd1;
        if (diagonal_length == 5'd0)
            exponent_next = 6'sd14;
        else
            exponent_next = (6'sd30 - $signed({1'b0, diagonal_length})) >>> 1;
        if (exponent_next > 6'sd14)
            exponent_next = 6'sd14;
    end

    assign estimate_ready = (state == ACCEPT) && (word_count == 4'd12);

    // sequencer and control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pc <= 9'd0;
            end_pc <= 9'd0;
            owner_held <= 1'b0;
            betas_held <= 1'b0;
            mac_pace <= 2'd0;
            second_pending <= 1'b0;
            second_square <= 1'b0;
            second_stationary <= 1'b0;
            second_negative <= 1'b0;
            step <= 2'd0;
            word_count <= 4'd0;
            engine_pending <= 1'b0;
            engine_done <= 1'b0;
            engine_rows_ready <= 1'b0;
            engine_front_done <= 1'b0;
            engine_result_valid <= 1'b0;
            load_token <= {READ_LATENCY{1'b0}};
            fetch_a_token <= {READ_LATENCY{1'b0}};
            fetch_b_token <= {READ_LATENCY{1'b0}};
            output_token <= {READ_LATENCY{1'b0}};
            for (stage = 0; stage < READ_LATENCY; stage = stage + 1) begin
                load_mode[stage] <= 3'd0;
                load_dest[stage] <= 3'd0;
                load_index[stage] <= 4'd0;
                fetch_mode[stage] <= 3'd0;
                fetch_y[stage] <= 3'd0;
                fetch_dest[stage] <= 3'd0;
                fetch_shift[stage] <= 3'd0;
                output_index[stage] <= 4'd0;
            end
            product_active <= 1'b0;
            product_count <= 2'd0;
            product_mode <= 3'd0;
            product_dest <= 3'd0;
            product_shift <= 3'd0;
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_imag <= 1'b0;
            issue_scale <= 1'b0;
            issue_dest <= 3'd0;
            issue_shift <= 3'd0;
            issue_tag <= 11'd0;
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            multiply_imag <= 1'b0;
            multiply_scale <= 1'b0;
            multiply_dest <= 3'd0;
            multiply_shift <= 3'd0;
            multiply_tag <= 11'd0;
            pair_valid <= 1'b0;
            pair_imag <= 1'b0;
            pair_scale <= 1'b0;
            pair_dest <= 3'd0;
            pair_amount <= 5'd0;
            pair_tag <= 11'd0;
            round_valid <= 1'b0;
            round_imag <= 1'b0;
            round_scale <= 1'b0;
            round_dest <= 3'd0;
            round_tag <= 11'd0;
            finish_valid <= 1'b0;
            finish_dest <= 3'd0;
            finish_tag <= 11'd0;
            y_valid <= 6'd0;
            end_valid <= 6'd0;
            root_index <= 3'd0;
            end_root_index <= 3'd0;
            floored <= 1'b0;
            factor_valid <= 1'b0;
            count_floored <= 1'b0;
        end else begin
            count_floored <= 1'b0;
            engine_done <= 1'b0;
            if (factor_valid && factor_ready)
                factor_valid <= 1'b0;
            if (engine_start)
                engine_pending <= 1'b1;

            // read returns
            load_token <= {load_token[READ_LATENCY-2:0], 1'b0};
            fetch_a_token <= {fetch_a_token[READ_LATENCY-2:0], 1'b0};
            fetch_b_token <= {fetch_b_token[READ_LATENCY-2:0], 1'b0};
            output_token <= {output_token[READ_LATENCY-2:0], 1'b0};
            for (stage = 1; stage < READ_LATENCY; stage = stage + 1) begin
                load_mode[stage] <= load_mode[stage - 1];
                load_dest[stage] <= load_dest[stage - 1];
                load_index[stage] <= load_index[stage - 1];
                fetch_mode[stage] <= fetch_mode[stage - 1];
                fetch_y[stage] <= fetch_y[stage - 1];
                fetch_dest[stage] <= fetch_dest[stage - 1];
                fetch_shift[stage] <= fetch_shift[stage - 1];
                output_index[stage] <= output_index[stage - 1];
            end
            if (root_done)
                for (stage = 0; stage < 6; stage = stage + 1)
                    if (root_index == stage)
                        y_valid[stage] <= 1'b1;
            if (end_root_done)
                for (stage = 0; stage < 6; stage = stage + 1)
                    if (end_root_index == stage)
                        end_valid[stage] <= 1'b1;

            // product issue: a MAC runs three products, a scale, a square or a pivot term two
            issue_valid <= 1'b0;
            if (fetch_b_arrived) begin
                product_active <= 1'b1;
                product_count <= 2'd0;
                product_mode <= fetch_arrived_mode;
                product_dest <= fetch_dest[READ_LATENCY-1];
                product_shift <= fetch_shift[READ_LATENCY-1];
            end else if (product_active) begin
                product_count <= product_count + 2'd1;
                if (product_count == 2'd2 || (product_count == 2'd1 && product_dest[2:1] == 2'b01))
                    product_active <= 1'b0;
            end
            if (product_active) begin
                issue_valid <= 1'b1;
                issue_first <= (product_count != 2'd1);
                issue_last <= (product_count != 2'd0);
                issue_imag <= (product_count == 2'd2);
                issue_scale <= 1'b0;
                issue_dest <= product_dest;
                issue_shift <= product_shift;
            end
            // the second product of a scale or square issues by itself in the next cycle, with the
            // first one's destination, while the sequencer goes on
            if (issue_first_product) begin
                issue_valid <= 1'b1;
                issue_first <= 1'b1;
                issue_last <= (op == OP_SCALE);
                issue_imag <= 1'b0;
                issue_scale <= (op == OP_SCALE);
                issue_dest <= dest;
                issue_shift <= shift_code;
                issue_tag <= {target, address_a};
            end
            if (second_pending) begin
                issue_valid <= 1'b1;
                issue_first <= !second_square;
                issue_last <= 1'b1;
                issue_imag <= !second_square;
            end
            second_pending <= issue_first_product;
            second_square <= (op == OP_SQUARE);
            second_stationary <= !owner_end;
            second_negative <= mode[1];
            if (mac_pace != 2'd0)
                mac_pace <= mac_pace - 2'd1;
            multiply_valid <= issue_valid;
            multiply_first <= issue_first;
            multiply_last <= issue_last;
            multiply_imag <= issue_imag;
            multiply_scale <= issue_scale;
            multiply_dest <= issue_dest;
            multiply_shift <= issue_shift;
            multiply_tag <= issue_tag;
            pair_valid <= multiply_valid && multiply_last;
            pair_imag <= multiply_imag;
            pair_scale <= multiply_scale;
            pair_dest <= multiply_dest;
            pair_amount <= round_amount(multiply_shift);
            pair_tag <= multiply_tag;
            round_valid <= pair_valid;
            round_imag <= pair_imag;
            round_scale <= pair_scale;
            round_dest <= pair_dest;
            round_tag <= pair_tag;
            finish_valid <= round_valid && round_scale && round_imag;
            engine_result_valid <= round_valid && round_scale && round_imag && (round_tag[10:6] != TO_MEMORY);
            engine_front_done <= front_done_next;
            finish_dest <= round_dest;
            finish_tag <= round_tag;

            case (state)
                IDLE: begin
                    word_count <= 4'd0;
                    pc <= 9'd0;
                    end_pc <= 9'd0;
                    owner_held <= 1'b0;
                    betas_held <= 1'b0;
                    step <= 2'd0;
                    if (engine_pending || engine_start) begin
                        state <= ENGINE;
                        engine_pending <= 1'b0;
                        y_valid <= 6'd0;
                        end_valid <= 6'd0;
                        engine_rows_ready <= 1'b0;
                    end else if (estimate_valid) begin
                        state <= ACCEPT;
                    end
                end
                ACCEPT: begin
                    word_count <= word_count + 4'd1;
                    if (word_count == 4'd12) begin
                        state <= RUN;
                        pc <= 9'd0;
                        step <= 2'd0;
                        y_valid <= 6'd0;
                        floored <= 1'b0;
                    end
                end
                RUN, ENGINE: begin
                    if (!engine_mode && word_done)
                        pc <= pc + 9'd1;
                    if (engine_mode && stationary_advance)
                        pc <= pc + 9'd1;
                    if (engine_mode && chain_advance)
                        end_pc <= end_pc + 9'd1;
                    owner_held <= owner_end;
                    if (stationary_beta_last)
                        betas_held <= 1'b1;
                    case (op)
                        OP_LOAD: begin
                            if (load_go) begin
                                load_token[0] <= 1'b1;
                                load_mode[0] <= mode;
                                load_dest[0] <= dest;
                                load_index[0] <= address_b[3:0];
                            end
                        end
                        OP_MAC: begin
                            if (mac_go) begin
                                step <= step + 2'd1;
                                if (step == 2'd1) begin
                                    fetch_b_token[0] <= 1'b1;
                                    fetch_mode[0] <= mode;
                                    fetch_y[0] <= source[2:0];
                                    fetch_dest[0] <= dest;
                                    fetch_shift[0] <= shift_code;
                                end
                                if (step == 2'd0) begin
                                    fetch_a_token[0] <= 1'b1;
                                    fetch_dest[0] <= dest;
                                end
                                // multiplier pacing
                                if (step == 2'd1) begin
                                    step <= 2'd0;
                                    if (dest[2:1] != 2'b01)
                                        mac_pace <= 2'd1;
                                end
                            end
                        end
                        OP_STORE, OP_SCALE, OP_SQUARE: begin
                        end
                        OP_DIV: begin
                            if (div_go) begin
                                root_index <= source[2:0];
                                if (pivot_floored && !engine_mode)
                                    floored <= 1'b1;
                            end
                            if (end_div_go)
                                end_root_index <= source[2:0];
                        end
                        OP_WAIT: begin
                            if (wait_go && (mode == WAIT_ROWS || mode == WAIT_MARK))
                                engine_rows_ready <= 1'b1;
                        end
                        default: begin
                            if (!pipeline_busy && (!engine_mode || chain_op == OP_END && stationary_op == OP_END)) begin
                                if (engine_mode) begin
                                    state <= IDLE;
                                    engine_done <= 1'b1;
                                end else begin
                                    state <= OUTPUT_WAIT;
                                end
                            end
                        end
                    endcase
                end
                OUTPUT_WAIT: begin
                    word_count <= 4'd0;
                    if (!factor_valid)
                        state <= OUTPUT;
                end
                OUTPUT: begin
                    word_count <= word_count + 4'd1;
                    if (word_count < 4'd10) begin
                        output_token[0] <= 1'b1;
                        output_index[0] <= word_count;
                    end
                    if (output_arrived && output_arrived_index == 4'd9) begin
                        state <= IDLE;
                        factor_valid <= 1'b1;
                        count_floored <= floored;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // tap words 8 to 12 of the accept pass, zero past the fifth
    function [63:0] taps_word(input [319:0] taps, input [2:0] index);
        begin
            case (index)
                3'd0: taps_word = taps[63:0];
                3'd1: taps_word = taps[127:64];
                3'd2: taps_word = taps[191:128];
                3'd3: taps_word = taps[255:192];
                3'd4: taps_word = taps[319:256];
                default: taps_word = 64'd0;
            endcase
        end
    endfunction

    // store data, formed for each stream's word further down
    reg  [63:0] first_store_word;
    reg  [63:0] last_store_word;

    // F port requests; a scale's write goes first and holds the sequencer's access for a cycle
    always @(*) begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = 6'd0;
        memory_write_data = 64'd0;
        if (finish_to_memory) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = finish_address;
            memory_write_data = {result_imag, result_real};
        end else begin
            case (state)
                ACCEPT: begin
                    memory_enable = 1'b1;
                    memory_write = 1'b1;
                    memory_address = {2'b00, word_count};
                    if (word_count < 4'd8)
                        memory_write_data = estimate_cov[64 * word_count[2:0] +: 64];
                    else
                        memory_write_data = taps_word(estimate_taps, word_count[2:0]);
                end
                RUN, ENGINE: begin
                    case (op)
                        OP_LOAD: begin
                            memory_enable = load_go && memory_load;
                            memory_address = address_a;
                        end
                        OP_MAC: begin
                            memory_enable = mac_a_go || (mac_b_go && !mode[2]);
                            memory_address = (step == 2'd0) ? address_a : address_b;
                        end
                        OP_STORE: begin
                            memory_enable = store_go;
                            memory_write = 1'b1;
                            memory_address = address_a;
                            memory_write_data = owner_end ? last_store_word : first_store_word;
                        end
                        default: begin
                        end
                    endcase
                end
                OUTPUT: begin
                    memory_enable = (word_count < 4'd10);
                    case (word_count)
                        4'd0: memory_address = V20;
                        4'd1: memory_address = V21;
                        4'd2: memory_address = V30;
                        4'd3: memory_address = V31;
                        4'd4: memory_address = V32;
                        default: memory_address = TAPS + {2'b00, word_count - 4'd5};
                    endcase
                end
                default: begin
                end
            endcase
        end
    end

    // autocorrelation loaded by 1/32: T_l = s_l 2^(12 - r), T_0 = shat_0 + rnd(shat_0, 5)
    wire [3:0]  load_shift = 4'd12 - products_shift[3:0];
    wire [34:0] shat_0 = {12'd0, products[22:0]} << load_shift;
    wire [23:0] load_diagonal = shat_0[23:0] + {5'd0, shat_0[23:5]} + {23'd0, shat_0[4]};

    function signed [23:0] lag_raw(input [275:0] terms, input [2:0] lag_index, input imaginary);
        begin
            case (lag_index)
                3'd1: lag_raw = $signed(terms[46 + 23 * imaginary +: 23]);
                3'd2: lag_raw = $signed(terms[92 + 23 * imaginary +: 23]);
                3'd3: lag_raw = $signed(terms[138 + 23 * imaginary +: 23]);
                3'd4: lag_raw = $signed(terms[184 + 23 * imaginary +: 23]);
                3'd5: lag_raw = $signed(terms[230 + 23 * imaginary +: 23]);
                default: lag_raw = 24'sd0;
            endcase
        end
    endfunction

    // entries of the end matrix: the tail terms come off before the shift to the lags' scale, which
    // leaves them exact, so one shifter serves each part
    wire        corner_entry = (load_arrived_index == CORNER_10[3:0]);
    wire [2:0]  lag_select = corner_entry ? 3'd1 : load_arrived_index[2:0];
    wire signed [23:0] cross_real = corner_entry ? $signed(products_cross[19:0]) : 24'sd0;
    wire signed [23:0] cross_imag = corner_entry ? $signed(products_cross[39:20]) : 24'sd0;
    wire signed [23:0] lag_real_raw = lag_raw(products, lag_select, 1'b0) - cross_real;
    wire signed [23:0] lag_imag_raw = lag_raw(products, lag_select, 1'b1) - cross_imag;
    wire signed [34:0] lag_real_shifted = $signed({{11{lag_real_raw[23]}}, lag_real_raw}) <<< load_shift;
    wire signed [34:0] lag_imag_shifted = $signed({{11{lag_imag_raw[23]}}, lag_imag_raw}) <<< load_shift;
    wire signed [31:0] lag_real = {{8{lag_real_shifted[23]}}, lag_real_shifted[23:0]};
    wire signed [31:0] lag_imag = {{8{lag_imag_shifted[23]}}, lag_imag_shifted[23:0]};

    wire [19:0] tail_raw = (load_arrived_index == TAIL_00[3:0]) ? {1'b0, products_tail[18:0]} + {1'b0, products_tail[37:19]} :
                           (load_arrived_index == TAIL_11[3:0]) ? {1'b0, products_tail[37:19]} : 20'd0;
    wire [33:0] tail_scaled = {14'd0, tail_raw} << load_shift;
    wire signed [31:0] diagonal_entry = {8'd0, load_diagonal} - tail_scaled[31:0];
    wire        diagonal_load = (load_arrived_index == LAG0[3:0]) || (load_arrived_index == TAIL_00[3:0]) ||
                                (load_arrived_index == TAIL_11[3:0]);

    // value of an arriving load
    reg signed [31:0] load_real;
    reg signed [31:0] load_imag;

    always @(*) begin
        case (load_arrived_mode)
            LD_DIAG_LOW: begin
                load_real = normalized(memory_read_data[31:0], exponent);
                load_imag = 32'sd0;
            end
            LD_DIAG_HIGH: begin
                load_real = normalized(memory_read_data[63:32], exponent);
                load_imag = 32'sd0;
            end
            LD_OFF: begin
                load_real = normalized(memory_read_data[31:0], exponent);
                load_imag = normalized(memory_read_data[63:32], exponent);
            end
            LD_RAW: begin
                load_real = memory_read_data[31:0];
                load_imag = memory_read_data[63:32];
            end
            LD_LAG: begin
                if (diagonal_load) begin
                    load_real = diagonal_entry;
                    load_imag = 32'sd0;
                end else begin
                    load_real = lag_real;
                    load_imag = load_arrived_index[3] ? -lag_imag : lag_imag;
                end
            end
            LD_PIVOT: begin
                load_real = pivot_sum;
                load_imag = 32'sd0;
            end
            default: begin
                load_real = 32'sd0;
                load_imag = 32'sd0;
            end
        endcase
    end


    // y of a MAC, read through a total selection
    reg  [23:0] fetched_y;

    always @(*) begin
        case (fetch_arrived_y)
            3'd0: fetched_y = y_value[0];
            3'd1: fetched_y = y_value[1];
            3'd2: fetched_y = y_value[2];
            3'd3: fetched_y = y_value[3];
            3'd4: fetched_y = y_value[4];
            default: fetched_y = y_value[5];
        endcase
    end

    // Operands of a scale, formed for each stream's word and chosen by the owner last, so that the
    // arbitration does not run ahead of the accumulator and root selects. The stationary stream
    // scales from A or B and by y or 1, the end stream from any of A to E and by y_5, an end root or 1.
    wire [32:0] first_word = engine_mode ? stationary_word : own_instruction;
    wire [3:0]  first_source = first_word[14:11];
    wire [3:0]  last_source = chain_word[14:11];
    reg signed [28:0] first_scaled_real;
    reg signed [28:0] first_scaled_imag;
    reg signed [28:0] last_scaled_real;
    reg signed [28:0] last_scaled_imag;
    reg signed [24:0] first_factor;
    reg signed [24:0] last_factor;

    always @(*) begin
        if (first_word[2:0] == ACC_B) begin
            first_scaled_real = second_real;
            first_scaled_imag = second_imag;
        end else begin
            first_scaled_real = accumulator_real;
            first_scaled_imag = accumulator_imag;
        end
        case (chain_word[2:0])
            ACC_A: begin
                last_scaled_real = accumulator_real;
                last_scaled_imag = accumulator_imag;
            end
            ACC_B: begin
                last_scaled_real = second_real;
                last_scaled_imag = second_imag;
            end
            ACC_C: begin
                last_scaled_real = third_real;
                last_scaled_imag = third_imag;
            end
            ACC_D: begin
                last_scaled_real = fourth_real;
                last_scaled_imag = fourth_imag;
            end
            default: begin
                last_scaled_real = fifth_real;
                last_scaled_imag = fifth_imag;
            end
        endcase
        case (first_source)
            SRC_Y0: first_factor = {1'b0, y_value[0]};
            SRC_Y1: first_factor = {1'b0, y_value[1]};
            SRC_Y2: first_factor = {1'b0, y_value[2]};
            SRC_Y3: first_factor = {1'b0, y_value[3]};
            SRC_Y4: first_factor = {1'b0, y_value[4]};
            SRC_Y5: first_factor = {1'b0, y_value[5]};
            default: first_factor = 25'sd1;
        endcase
        case (last_source)
            SRC_Y5: last_factor = {1'b0, y_value[5]};
            SRC_END0: last_factor = {1'b0, end_root[0]};
            SRC_END1: last_factor = {1'b0, end_root[1]};
            SRC_END2: last_factor = {1'b0, end_root[2]};
            SRC_END3: last_factor = {1'b0, end_root[3]};
            SRC_END4: last_factor = {1'b0, end_root[4]};
            SRC_END5: last_factor = {1'b0, end_root[5]};
            default: last_factor = 25'sd1;
        endcase
    end

    // Store data likewise, so that the owner's select comes after the accumulator select and the
    // saturation rather than ahead of them.
    function [63:0] stored_word(input signed [28:0] value_real, input signed [28:0] value_imag, input saturate);
        reg signed [33:0] wide_real;
        reg signed [33:0] wide_imag;
        begin
            wide_real = {{5{value_real[28]}}, value_real};
            wide_imag = {{5{value_imag[28]}}, value_imag};
            if (saturate)
                stored_word = {saturated24(wide_imag), saturated24(wide_real)};
            else
                stored_word = {wide_imag[31:0], wide_real[31:0]};
        end
    endfunction

    always @(*) begin
        case (first_word[2:0])
            ACC_B: first_store_word = stored_word(second_real, second_imag, first_word[29:27] == ST_SAT);
            ACC_C: first_store_word = stored_word(third_real, third_imag, first_word[29:27] == ST_SAT);
            ACC_D: first_store_word = stored_word(fourth_real, fourth_imag, first_word[29:27] == ST_SAT);
            ACC_E: first_store_word = stored_word(fifth_real, fifth_imag, first_word[29:27] == ST_SAT);
            ACC_Q: first_store_word = stored_word(end_pivot_sum, 29'sd0, first_word[29:27] == ST_SAT);
            default: first_store_word = stored_word(accumulator_real, accumulator_imag, first_word[29:27] == ST_SAT);
        endcase
        case (chain_word[2:0])
            ACC_B: last_store_word = stored_word(second_real, second_imag, chain_word[29:27] == ST_SAT);
            ACC_C: last_store_word = stored_word(third_real, third_imag, chain_word[29:27] == ST_SAT);
            ACC_D: last_store_word = stored_word(fourth_real, fourth_imag, chain_word[29:27] == ST_SAT);
            ACC_E: last_store_word = stored_word(fifth_real, fifth_imag, chain_word[29:27] == ST_SAT);
            ACC_Q: last_store_word = stored_word(end_pivot_sum, 29'sd0, chain_word[29:27] == ST_SAT);
            default: last_store_word = stored_word(accumulator_real, accumulator_imag, chain_word[29:27] == ST_SAT);
        endcase
    end

    wire signed [24:0] scale_real = owner_end ? clamped25(last_scaled_real) : clamped25(first_scaled_real);
    wire signed [24:0] scale_imag = owner_end ? clamped25(last_scaled_imag) : clamped25(first_scaled_imag);
    wire signed [24:0] source_value = owner_end ? last_factor : first_factor;
    wire        scale_negative = owner_end ? chain_word[28] : first_word[28];

    // The stationary stream's square may come several words after its scale, and the end stream
    // may scale in between, so the stationary entries are held apart for it.
    reg signed [24:0] square_real;
    reg signed [24:0] square_imag;

    // Product operands. A MAC takes the product of a and b in three products, k1 = b0 (a0 + a1),
    // k3 = a1 (b0 + c b1) and k2 = a0 (b0 - c b1) with c = -1 for conj(b), as k1 - k3 and k1 - k2. Each
    // sign goes to the pair sum rather than to b, so that entries within 24 bits keep every factor
    // within 25 bits.
    reg               sign_negative;
    reg signed [24:0] next_a;
    reg signed [24:0] next_b;
    wire              b1_negated = product_mode[0] ^ product_count[1];
    wire signed [24:0] operand_a_sum = operand_a[24:0] + operand_a[56:32];
    wire signed [24:0] operand_b_sum = b1_negated ? operand_b[24:0] - operand_b[56:32] :
                                                    operand_b[24:0] + operand_b[56:32];

    always @(*) begin
        next_a = 25'sd0;
        next_b = 25'sd0;
        sign_negative = 1'b0;
        if (product_active) begin
            case (product_count)
                2'd0: begin
                    next_a = operand_a_sum;
                    next_b = operand_b[24:0];
                end
                2'd1: begin
                    next_a = operand_a[56:32];
                    next_b = operand_b_sum;
                end
                default: begin
                    next_a = operand_a[24:0];
                    next_b = operand_b_sum;
                end
            endcase
            sign_negative = (product_count != 2'd0) ^ product_mode[1];
        end else if (second_pending) begin
            next_a = !second_square ? second_a : second_stationary ? square_imag : result_imag[24:0];
            next_b = !second_square ? second_b : second_stationary ? square_imag : result_imag[24:0];
            sign_negative = second_square || second_negative;
        end else if (op == OP_SQUARE) begin
            // p -= sq(L), from the scale that has just ended
            next_a = owner_end ? result_real[24:0] : square_real;
            next_b = next_a;
            sign_negative = 1'b1;
        end else begin
            // clamping the accumulator to 25 bits changes no L, since y >= 2^16 saturates any clamped value
            next_a = scale_real;
            next_b = source_value;
            sign_negative = scale_negative;
        end
    end

    // the imaginary part of a MAC starts from k1, kept from its first product
    wire              multiply_reuse = multiply_first && multiply_imag && !multiply_scale;
    wire signed [50:0] pair_base = !multiply_first ? pair_sum : multiply_reuse ? kept_product : 51'sd0;
    wire signed [50:0] product_term = {product[49], product} ^ {51{product_negative}};
    wire signed [50:0] pair_next = pair_base + product_term + {50'd0, product_negative};

    wire [34:0] pair_shifted = shifted_pair(pair_sum, pair_amount);

    wire        stationary_entry_landing = round_valid && round_scale && (round_tag[10:6] == TO_MEMORY) &&
                                           (round_tag[5:0] >= C10);
    wire signed [33:0] round_result = round_base + {33'd0, round_up};
    wire [31:0] clamped_result = saturated24(round_result);

    // one adder for every accumulator part, since a product pair lands one part a cycle
    wire        round_add = round_valid && !round_scale;
    reg signed [28:0] addend;

    always @(*) begin
        case (round_dest)
            ACC_A: addend = round_imag ? accumulator_imag : accumulator_real;
            ACC_B: addend = round_imag ? second_imag : second_real;
            ACC_P: addend = pivot_sum;
            ACC_Q: addend = end_pivot_sum;
            ACC_C: addend = round_imag ? third_imag : third_real;
            ACC_D: addend = round_imag ? fourth_imag : fourth_real;
            default: addend = round_imag ? fifth_imag : fifth_real;
        endcase
    end

    // the round-up bit enters as the carry of the accumulating add
    wire [29:0] accumulated_sum = {addend, 1'b1} + {round_base[28:0], round_up};
    wire signed [28:0] accumulated = accumulated_sum[29:1];

    // arithmetic datapath
    integer     tap_word;
    integer     index;

    always @(posedge datapath_clk) begin
        if (state == ACCEPT && word_count == 4'd0) begin
            exponent <= exponent_next[4:0];
            tag <= estimate_tag;
        end

        // accumulators
        if (load_arrived && load_arrived_dest == ACC_A) begin
            accumulator_real <= load_real[28:0];
            accumulator_imag <= load_imag[28:0];
        end else if (round_add && round_dest == ACC_A) begin
            if (round_imag)
                accumulator_imag <= accumulated;
            else
                accumulator_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_B) begin
            second_real <= load_real[28:0];
            second_imag <= load_imag[28:0];
        end else if (round_add && round_dest == ACC_B) begin
            if (round_imag)
                second_imag <= accumulated;
            else
                second_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_C) begin
            third_real <= load_real[28:0];
            third_imag <= load_imag[28:0];
        end else if (round_add && round_dest == ACC_C) begin
            if (round_imag)
                third_imag <= accumulated;
            else
                third_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_D) begin
            fourth_real <= load_real[28:0];
            fourth_imag <= load_imag[28:0];
        end else if (round_add && round_dest == ACC_D) begin
            if (round_imag)
                fourth_imag <= accumulated;
            else
                fourth_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_E) begin
            fifth_real <= load_real[28:0];
            fifth_imag <= load_imag[28:0];
        end else if (round_add && round_dest == ACC_E) begin
            if (round_imag)
                fifth_imag <= accumulated;
            else
                fifth_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_P)
            pivot_sum <= load_real[28:0];
        else if (round_add && round_dest == ACC_P && !round_imag)
            pivot_sum <= accumulated;
        else if (div_go && engine_mode)
            pivot_sum <= {6'd0, pivot};
        if (load_arrived && load_arrived_dest == ACC_Q)
            end_pivot_sum <= load_real[28:0];
        else if (round_add && round_dest == ACC_Q && !round_imag)
            end_pivot_sum <= accumulated;
        else if (end_div_go)
            end_pivot_sum <= {6'd0, end_pivot};

        if (round_valid && round_scale) begin
            if (round_imag)
                result_imag <= clamped_result;
            else
                result_real <= clamped_result;
        end
        if (stationary_entry_landing) begin
            if (round_imag)
                square_imag <= clamped_result[24:0];
            else
                square_real <= clamped_result[24:0];
        end

        if (fetch_a_arrived)
            operand_a_fetch <= memory_read_data;
        if (fetch_b_arrived) begin
            operand_a <= operand_a_fetch;
            if (fetch_arrived_mode[2])
                operand_b <= {32'd0, 8'd0, fetched_y};
            else
                operand_b <= memory_read_data;
        end

        // taken in every cycle, and used only in the one after a scale starts
        second_a <= scale_imag;
        second_b <= source_value;
        multiplier_a <= next_a;
        multiplier_b <= next_b;
        multiplier_negative <= sign_negative;
        product <= multiplier_a * multiplier_b;
        product_negative <= multiplier_negative;
        if (multiply_valid)
            pair_sum <= pair_next;
        if (multiply_valid && !multiply_last)
            kept_product <= pair_next;
        round_base <= pair_shifted[34:1];
        round_up <= pair_shifted[0];

        if (root_done)
            for (index = 0; index < 6; index = index + 1)
                if (root_index == index)
                    y_value[index] <= root;
        if (end_root_done)
            for (index = 0; index < 6; index = index + 1)
                if (end_root_index == index)
                    end_root[index] <= end_root_value;

        if (output_arrived) begin
            case (output_arrived_index)
                4'd0: begin
                    factor_g[31:0] <= {g_entry(memory_read_data[63:32]), g_entry(memory_read_data[31:0])};
                    factor_g[95:64] <= {16'd0, g_entry({8'd0, y_value[2]})};
                    factor_g[127:96] <= 32'd0;
                    factor_g[255:224] <= {16'd0, g_entry({8'd0, y_value[3]})};
                    factor_tag <= tag;
                end
                4'd1: factor_g[63:32] <= {g_entry(memory_read_data[63:32]), g_entry(memory_read_data[31:0])};
                4'd2: factor_g[159:128] <= {g_entry(memory_read_data[63:32]), g_entry(memory_read_data[31:0])};
                4'd3: factor_g[191:160] <= {g_entry(memory_read_data[63:32]), g_entry(memory_read_data[31:0])};
                4'd4: factor_g[223:192] <= {g_entry(memory_read_data[63:32]), g_entry(memory_read_data[31:0])};
                // constant selects, for the same reason as in the whitener
                default:
                    for (tap_word = 0; tap_word < 5; tap_word = tap_word + 1)
                        if (output_arrived_index == tap_word + 5)
                            factor_taps[64 * tap_word +: 64] <= memory_read_data;
            endcase
        end
    end

endmodule
