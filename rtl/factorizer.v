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
    input  wire         engine_filter,
    input  wire         engine_edge,
    output wire [3:0]   engine_select,
    input  wire [63:0]  engine_operand,
    output reg          engine_front_done,
    output reg          engine_done,
    output wire [23:0]  engine_gain,
    output reg          engine_result_valid,
    output wire [4:0]   engine_result_target,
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
    localparam [2:0] LD_PORT = 3'd6;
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

    // wait conditions of the engine
    localparam [2:0] WAIT_FILTER = 3'd0;
    localparam [2:0] WAIT_EDGE = 3'd1;
    localparam [2:0] WAIT_DRAIN = 3'd2;

    // accumulators: two complex ones and the real pivot sum
    localparam [1:0] ACC_A = 2'd0;
    localparam [1:0] ACC_B = 2'd1;
    localparam [1:0] ACC_P = 2'd2;

    // rounding of a product pair
    localparam [2:0] SH_22 = 3'd0;
    localparam [2:0] SH_16 = 3'd1;
    localparam [2:0] SH_27 = 3'd2;
    localparam [2:0] SH_15 = 3'd3;
    localparam [2:0] SH_9 = 3'd4;
    localparam [2:0] SH_R = 3'd5;
    localparam [2:0] SH_NONE = 3'd6;

    // multiplier sources of a scale, and the root of a DIV
    localparam [3:0] SRC_Y0 = 4'd0;
    localparam [3:0] SRC_Y1 = 4'd1;
    localparam [3:0] SRC_Y2 = 4'd2;
    localparam [3:0] SRC_Y3 = 4'd3;
    localparam [3:0] SRC_Y4 = 4'd4;
    localparam [3:0] SRC_Y5 = 4'd5;
    localparam [3:0] SRC_SQRT2 = 4'd6;
    localparam [3:0] SRC_MINUS1 = 4'd7;
    localparam [3:0] SRC_PLUS1 = 4'd8;
    localparam [3:0] SRC_MINUS2 = 4'd9;
    localparam [3:0] SRC_PLUS2 = 4'd10;
    localparam [3:0] SRC_MINUS4 = 4'd11;

    // scale flags: raw result and turned operand
    localparam [1:0] SCALE_PLAIN = 2'b00;
    localparam [1:0] SCALE_TURNED = 2'b11;

    // scale destinations: an F word, the prefilter's tables, or the accumulator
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
    localparam [4:0] TO_ROTATED0 = 5'd12;
    localparam [4:0] TO_ROTATED1 = 5'd13;
    localparam [4:0] TO_ROTATED2 = 5'd14;
    localparam [4:0] TO_ROTATED3 = 5'd15;
    localparam [4:0] TO_ROTATED4 = 5'd16;
    localparam [4:0] TO_ROTATED5 = 5'd17;
    localparam [4:0] TO_NEW_AXIS = 5'd18;
    localparam [4:0] TO_NEW_CORNER = 5'd19;
    localparam [4:0] TO_PREVIOUS_AXIS = 5'd20;
    localparam [4:0] TO_PREVIOUS_CORNER = 5'd21;
    localparam [4:0] TO_CROSS_AXIS = 5'd22;
    localparam [4:0] TO_CROSS_CORNER = 5'd23;
    localparam [4:0] TO_PAIR_AXIS = 5'd24;
    localparam [4:0] TO_PAIR_CORNER = 5'd25;
    localparam [4:0] TO_ACCUMULATOR = 5'd31;

    // lags of a LD_LAG and operands of a LD_PORT, in the b field
    localparam [5:0] LAG0 = 6'd0;
    localparam [5:0] LAG1 = 6'd1;
    localparam [5:0] LAG2 = 6'd2;
    localparam [5:0] LAG3 = 6'd3;
    localparam [5:0] LAG4 = 6'd4;
    localparam [5:0] LAG5 = 6'd5;
    localparam [5:0] PORT_E148 = 6'd0;
    localparam [5:0] PORT_E149 = 6'd1;
    localparam [5:0] PORT_PHI4 = 6'd2;
    localparam [5:0] PORT_PHI5 = 6'd3;
    localparam [5:0] PORT_TAP0 = 6'd8;
    localparam [5:0] PORT_TAP1 = 6'd9;
    localparam [5:0] PORT_TAP2 = 6'd10;
    localparam [5:0] PORT_TAP3 = 6'd11;
    localparam [5:0] PORT_TAP4 = 6'd12;
    localparam [5:0] PORT_TAP5 = 6'd13;
    localparam [5:0] PORT_CROSS = 6'd15;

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

    // engine words in F: the banded factor C, then e_148, e_149, phi_4 and phi_5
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
    localparam [5:0] E148 = 6'd51;
    localparam [5:0] E149 = 6'd52;
    localparam [5:0] PHI4 = 6'd53;
    localparam [5:0] PHI5 = 6'd54;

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

    // engine program: operation, mode, a, b, multiplier source, rounding, destination,
    // accumulator, scale flags
    function [33:0] engine_word(input [7:0] index);
        begin
            case (index)
                // banded cholesky, roots 0 and 1
                8'd0:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd1:   engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd2:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd3:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd4:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd5:   engine_word = {OP_SCALE, SC_L, C10, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd6:   engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd7:   engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y1, 3'd0, 5'd0, ACC_A, 2'd0};
                // in the shadow of root 1
                8'd8:   engine_word = {OP_SCALE, SC_L, C20, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd9:   engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd10:  engine_word = {OP_SCALE, SC_L, C30, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd11:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG4, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd12:  engine_word = {OP_SCALE, SC_L, C40, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd13:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG5, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd14:  engine_word = {OP_SCALE, SC_L, C50, 6'd0, SRC_Y0, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd15:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd16:  engine_word = {OP_MAC, MC_SUB_CONJ, C20, C20, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd17:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd18:  engine_word = {OP_MAC, MC_SUB_CONJ, C20, C10, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd19:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd20:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C10, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd21:  engine_word = {OP_SCALE, SC_L, C21, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd22:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd23:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y2, 3'd0, 5'd0, ACC_A, 2'd0};
                // in the shadow of root 2
                8'd24:  engine_word = {OP_SCALE, SC_L, C31, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd25:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd26:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C10, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd27:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG4, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd28:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C10, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd29:  engine_word = {OP_SCALE, SC_L, C41, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd30:  engine_word = {OP_SCALE, SC_L, C51, 6'd0, SRC_Y1, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd31:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd32:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C30, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd33:  engine_word = {OP_MAC, MC_SUB_CONJ, C31, C31, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd34:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd35:  engine_word = {OP_MAC, MC_SUB_CONJ, C30, C20, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd36:  engine_word = {OP_MAC, MC_SUB_CONJ, C31, C21, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd37:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd38:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C20, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd39:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C21, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd40:  engine_word = {OP_SCALE, SC_L, C32, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd41:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd42:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y3, 3'd0, 5'd0, ACC_A, 2'd0};
                // in the shadow of root 3
                8'd43:  engine_word = {OP_SCALE, SC_L, C42, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd44:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG3, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd45:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C20, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd46:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C21, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd47:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd48:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C40, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd49:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C41, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd50:  engine_word = {OP_MAC, MC_SUB_CONJ, C42, C42, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd51:  engine_word = {OP_SCALE, SC_L, C52, 6'd0, SRC_Y2, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd52:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd53:  engine_word = {OP_MAC, MC_SUB_CONJ, C40, C30, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd54:  engine_word = {OP_MAC, MC_SUB_CONJ, C41, C31, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd55:  engine_word = {OP_MAC, MC_SUB_CONJ, C42, C32, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd56:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG2, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd57:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C30, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd58:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C31, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd59:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C32, 4'd0, SH_22, 5'd0, ACC_A, 2'd0};
                8'd60:  engine_word = {OP_SCALE, SC_L, C43, 6'd0, SRC_Y3, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd61:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd62:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y4, 3'd0, 5'd0, ACC_A, 2'd0};
                // in the shadow of root 4
                8'd63:  engine_word = {OP_SCALE, SC_L, C53, 6'd0, SRC_Y3, SH_16, TO_MEMORY, ACC_A, SCALE_PLAIN};
                8'd64:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd65:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C50, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd66:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C51, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd67:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C52, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd68:  engine_word = {OP_MAC, MC_SUB_CONJ, C53, C53, 4'd0, SH_22, 5'd0, ACC_P, 2'd0};
                8'd69:  engine_word = {OP_LOAD, LD_LAG, 6'd0, LAG1, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd70:  engine_word = {OP_MAC, MC_SUB_CONJ, C50, C40, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd71:  engine_word = {OP_MAC, MC_SUB_CONJ, C51, C41, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd72:  engine_word = {OP_MAC, MC_SUB_CONJ, C52, C42, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd73:  engine_word = {OP_MAC, MC_SUB_CONJ, C53, C43, 4'd0, SH_22, 5'd0, ACC_B, 2'd0};
                8'd74:  engine_word = {OP_SCALE, SC_L, C54, 6'd0, SRC_Y4, SH_16, TO_MEMORY, ACC_B, SCALE_PLAIN};
                8'd75:  engine_word = {OP_SQUARE, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_P, 2'd0};
                8'd76:  engine_word = {OP_DIV, 3'd0, 6'd0, 6'd0, SRC_Y5, 3'd0, 5'd0, ACC_A, 2'd0};
                // beta_k from f_k = C(5, 5 - k)
                8'd77:  engine_word = {OP_LOAD, LD_RAW, C54, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd78:  engine_word = {OP_LOAD, LD_RAW, C53, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd79:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA1, ACC_A, SCALE_PLAIN};
                8'd80:  engine_word = {OP_LOAD, LD_RAW, C52, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd81:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA2, ACC_B, SCALE_PLAIN};
                8'd82:  engine_word = {OP_LOAD, LD_RAW, C51, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd83:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA3, ACC_A, SCALE_PLAIN};
                8'd84:  engine_word = {OP_LOAD, LD_RAW, C50, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd85:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA4, ACC_B, SCALE_PLAIN};
                8'd86:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_27, TO_BETA5, ACC_A, SCALE_PLAIN};
                8'd87:  engine_word = {OP_WAIT, WAIT_FILTER, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                // filter pass: phi, f_0 and the rotated taps
                8'd88:  engine_word = {OP_LOAD, LD_RAW, C54, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd89:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP1, ACC_A, SCALE_PLAIN};
                8'd90:  engine_word = {OP_LOAD, LD_RAW, C53, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd91:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP2, ACC_B, SCALE_PLAIN};
                8'd92:  engine_word = {OP_LOAD, LD_RAW, C52, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd93:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP3, ACC_A, SCALE_PLAIN};
                8'd94:  engine_word = {OP_LOAD, LD_RAW, C51, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd95:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP4, ACC_B, SCALE_PLAIN};
                8'd96:  engine_word = {OP_LOAD, LD_RAW, C50, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd97:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_NONE, TO_TAP5, ACC_A, SCALE_PLAIN};
                8'd98:  engine_word = {OP_LOAD, LD_PIVOT, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd99:  engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_Y5, SH_16, TO_GAIN, ACC_A, SCALE_PLAIN};
                8'd100: engine_word = {OP_WAIT, WAIT_DRAIN, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd101: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP1, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd102: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED1, ACC_A, SCALE_PLAIN};
                8'd103: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP2, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd104: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED2, ACC_B, SCALE_PLAIN};
                8'd105: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP3, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd106: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED3, ACC_A, SCALE_PLAIN};
                8'd107: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP4, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd108: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED4, ACC_B, SCALE_PLAIN};
                8'd109: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP5, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd110: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED5, ACC_A, SCALE_PLAIN};
                8'd111: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_TAP0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd112: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_16, TO_ROTATED0, ACC_B, SCALE_PLAIN};
                // step-144 tables
                8'd113: engine_word = {OP_WAIT, WAIT_EDGE, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd114: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_E148, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd115: engine_word = {OP_STORE, ST_RAW, E148, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd116: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_E149, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd117: engine_word = {OP_STORE, ST_RAW, E149, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd118: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_PHI4, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd119: engine_word = {OP_STORE, ST_RAW, PHI4, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd120: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_PHI5, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd121: engine_word = {OP_STORE, ST_RAW, PHI5, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd122: engine_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd123: engine_word = {OP_MAC, MC_ADD_CONJ, E148, PHI4, 4'd0, SH_NONE, 5'd0, ACC_A, 2'd0};
                8'd124: engine_word = {OP_MAC, MC_ADD_CONJ, E149, PHI5, 4'd0, SH_NONE, 5'd0, ACC_A, 2'd0};
                8'd125: engine_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd126: engine_word = {OP_MAC, MC_ADD_CONJ, E148, PHI5, 4'd0, SH_NONE, 5'd0, ACC_B, 2'd0};
                8'd127: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS2, SH_9, TO_NEW_AXIS, ACC_A, SCALE_PLAIN};
                8'd128: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_15, TO_ACCUMULATOR, ACC_A, SCALE_TURNED};
                8'd129: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS1, SH_9, TO_NEW_CORNER, ACC_A, SCALE_PLAIN};
                8'd130: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS2, SH_9, TO_PREVIOUS_AXIS, ACC_B, SCALE_PLAIN};
                8'd131: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_15, TO_ACCUMULATOR, ACC_B, SCALE_TURNED};
                8'd132: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS1, SH_9, TO_PREVIOUS_CORNER, ACC_B, SCALE_PLAIN};
                // the cross term is written first, the pair adds to it
                8'd133: engine_word = {OP_LOAD, LD_PORT, 6'd0, PORT_CROSS, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                8'd134: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS4, SH_R, TO_CROSS_AXIS, ACC_A, SCALE_PLAIN};
                8'd135: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_15, TO_ACCUMULATOR, ACC_A, SCALE_TURNED};
                8'd136: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_MINUS2, SH_R, TO_CROSS_CORNER, ACC_A, SCALE_PLAIN};
                8'd137: engine_word = {OP_LOAD, LD_ZERO, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_B, 2'd0};
                8'd138: engine_word = {OP_MAC, MC_ADD_CONJ, PHI5, PHI4, 4'd0, SH_NONE, 5'd0, ACC_B, 2'd0};
                8'd139: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS2, SH_9, TO_PAIR_AXIS, ACC_B, SCALE_PLAIN};
                8'd140: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_SQRT2, SH_15, TO_ACCUMULATOR, ACC_B, SCALE_TURNED};
                8'd141: engine_word = {OP_SCALE, SC_L, 6'd0, 6'd0, SRC_PLUS1, SH_9, TO_PAIR_CORNER, ACC_B, SCALE_PLAIN};
                8'd142: engine_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
                default: engine_word = {OP_END, 3'd0, 6'd0, 6'd0, 4'd0, 3'd0, 5'd0, ACC_A, 2'd0};
            endcase
        end
    endfunction

    // the unit's own program in the engine's format
    function [33:0] own_word(input [17:0] value);
        begin
            own_word = {value[17:15], value[14:12], value[11:6], value[5:0], 2'b00, value[1:0],
                        (value[17:15] == OP_SCALE) ? SH_16 : SH_22, TO_MEMORY, ACC_A, SCALE_PLAIN};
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
                SH_15: round_amount = 5'd15;
                SH_9: round_amount = 5'd9;
                SH_R: round_amount = products_shift;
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
    reg  [7:0]  pc;
    reg  [1:0]  step;
    reg  [3:0]  word_count;
    reg         engine_pending;
    wire        datapath_clk;

    // instruction fields
    wire        engine_mode = (state == ENGINE);
    wire [33:0] engine_instruction = engine_word(pc);
    wire [17:0] own_program_word = program_word(pc[6:0]);
    wire [33:0] own_instruction = own_word(own_program_word);
    wire [33:0] instruction = engine_mode ? engine_instruction : own_instruction;
    wire [2:0]  op = instruction[33:31];
    wire [2:0]  mode = instruction[30:28];
    wire [5:0]  address_a = instruction[27:22];
    wire [5:0]  address_b = instruction[21:16];
    wire [3:0]  source = instruction[15:12];
    wire [2:0]  shift_code = instruction[11:9];
    wire [4:0]  target = instruction[8:4];
    wire [1:0]  dest = instruction[3:2];
    wire        raw = instruction[1];
    wire        turn = instruction[0];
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
    reg  [1:0]  load_dest [0:READ_LATENCY-1];
    reg  [3:0]  load_index [0:READ_LATENCY-1];
    reg  [2:0]  fetch_mode [0:READ_LATENCY-1];
    reg  [2:0]  fetch_y [0:READ_LATENCY-1];
    reg  [1:0]  fetch_dest [0:READ_LATENCY-1];
    reg  [2:0]  fetch_shift [0:READ_LATENCY-1];
    reg  [3:0]  output_index [0:READ_LATENCY-1];
    wire        load_arrived = load_token[READ_LATENCY-1];
    wire        fetch_a_arrived = fetch_a_token[READ_LATENCY-1];
    wire        fetch_b_arrived = fetch_b_token[READ_LATENCY-1];
    wire        output_arrived = output_token[READ_LATENCY-1];
    wire [2:0]  load_arrived_mode = load_mode[READ_LATENCY-1];
    wire [1:0]  load_arrived_dest = load_dest[READ_LATENCY-1];
    wire [3:0]  load_arrived_index = load_index[READ_LATENCY-1];
    wire [2:0]  fetch_arrived_mode = fetch_mode[READ_LATENCY-1];
    wire [2:0]  fetch_arrived_y = fetch_y[READ_LATENCY-1];
    wire [3:0]  output_arrived_index = output_index[READ_LATENCY-1];
    integer     stage;

    // product stages; a scale carries its destination to the round stage
    reg         product_active;
    reg  [1:0]  product_count;
    reg  [2:0]  product_mode;
    reg  [1:0]  product_dest;
    reg  [2:0]  product_shift;
    reg         issue_valid;
    reg         issue_first;
    reg         issue_last;
    reg         issue_imag;
    reg         issue_scale;
    reg  [1:0]  issue_dest;
    reg  [2:0]  issue_shift;
    reg  [11:0] issue_tag;
    reg         multiply_valid;
    reg         multiply_first;
    reg         multiply_last;
    reg         multiply_imag;
    reg         multiply_scale;
    reg  [1:0]  multiply_dest;
    reg  [2:0]  multiply_shift;
    reg  [11:0] multiply_tag;
    reg         pair_valid;
    reg         pair_imag;
    reg         pair_scale;
    reg  [1:0]  pair_dest;
    reg  [4:0]  pair_amount;
    reg  [11:0] pair_tag;
    reg         round_valid;
    reg         round_imag;
    reg         round_scale;
    reg  [1:0]  round_dest;
    reg  [11:0] round_tag;
    reg         finish_valid;
    reg  [1:0]  finish_dest;
    reg  [11:0] finish_tag;

    // datapath registers
    reg signed [4:0]  exponent;
    reg        [11:0] tag;
    // sat24 entries give mul22 terms within 2^47 / 2^22, so a row (at most four terms) stays within 2^23 + 2^27,
    // a pivot (T_0 < 2^22 less five squares) within 2^22 + 5 * 2^25 < 2^28, and a table sum within 2^25
    reg signed [28:0] accumulator_real;
    reg signed [28:0] accumulator_imag;
    reg signed [28:0] second_real;
    reg signed [28:0] second_imag;
    reg signed [28:0] pivot_sum;
    reg        [63:0] operand_a_fetch;
    reg        [63:0] operand_a;
    reg        [63:0] operand_b;
    reg signed [24:0] multiplier_a;
    reg signed [24:0] multiplier_b;
    reg signed [49:0] product;
    reg signed [50:0] pair_sum;
    reg signed [33:0] round_base;
    reg               round_up;
    reg        [31:0] result_real;
    reg        [31:0] result_imag;
    reg        [23:0] y_value [0:5];
    reg        [5:0]  y_valid;
    reg               floored;

    // tag: destination, F address, raw result
    wire [4:0]  finish_target = finish_tag[11:7];
    wire [5:0]  finish_address = finish_tag[6:1];
    wire        finish_to_memory = finish_valid && (finish_target == TO_MEMORY);
    wire        finish_to_accumulator = finish_valid && (finish_target == TO_ACCUMULATOR);

    assign engine_result_target = finish_target;
    assign engine_result = {result_imag, result_real};
    assign engine_gain = y_value[5];
    // the prefilter registers the operand, so its select leaves a stage ahead of the load
    assign engine_select = load_index[READ_LATENCY-2];

    function [2:0] dest_bit(input [1:0] value);
        begin
            case (value)
                ACC_A: dest_bit = 3'b001;
                ACC_B: dest_bit = 3'b010;
                default: dest_bit = 3'b100;
            endcase
        end
    endfunction

    // accumulators with a value still on its way
    reg  [2:0]  dest_busy;
    reg         scale_busy;
    reg         write_hazard_a;
    reg         write_hazard_b;

    wire        issue_writes = issue_valid && (!issue_scale || issue_tag[11:7] == TO_ACCUMULATOR);
    wire        multiply_writes = multiply_valid && (!multiply_scale || multiply_tag[11:7] == TO_ACCUMULATOR);
    wire        pair_writes = pair_valid && (!pair_scale || pair_tag[11:7] == TO_ACCUMULATOR);
    wire        round_writes = round_valid && (!round_scale || round_tag[11:7] == TO_ACCUMULATOR);

    function pending_write(input valid, input scale, input [11:0] scale_tag, input [5:0] address);
        begin
            pending_write = valid && scale && (scale_tag[11:7] == TO_MEMORY) && (scale_tag[6:1] == address);
        end
    endfunction

    always @(*) begin
        dest_busy = 3'b000;
        for (stage = 0; stage < READ_LATENCY; stage = stage + 1) begin
            dest_busy = dest_busy | ({3{load_token[stage]}} & dest_bit(load_dest[stage]));
            dest_busy = dest_busy | ({3{fetch_a_token[stage] | fetch_b_token[stage]}} & dest_bit(fetch_dest[stage]));
        end
        dest_busy = dest_busy | ({3{product_active}} & dest_bit(product_dest));
        dest_busy = dest_busy | ({3{issue_writes}} & dest_bit(issue_dest));
        dest_busy = dest_busy | ({3{multiply_writes}} & dest_bit(multiply_dest));
        dest_busy = dest_busy | ({3{pair_writes}} & dest_bit(pair_dest));
        dest_busy = dest_busy | ({3{round_writes}} & dest_bit(round_dest));
        dest_busy = dest_busy | ({3{finish_to_accumulator}} & dest_bit(finish_dest));
        scale_busy = (issue_valid && issue_scale) || (multiply_valid && multiply_scale) ||
                     (pair_valid && pair_scale) || (round_valid && round_scale) || finish_valid;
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

    wire pipeline_busy = (|load_token) | (|fetch_a_token) | (|fetch_b_token) | product_active |
                         issue_valid | multiply_valid | pair_valid | round_valid | finish_valid;

    // pivot of the current DIV, floored below 256: the real part of A, or the engine's pivot sum
    wire signed [28:0] pivot_source = engine_mode ? pivot_sum : accumulator_real;
    wire        pivot_floored = (pivot_source < 29'sd256);
    wire [22:0] pivot = pivot_floored ? 23'd256 : pivot_source[22:0];

    wire        root_busy;
    wire        root_done;
    wire [23:0] root;
    reg  [2:0]  root_index;

    // sequencer conditions
    wire        port_free = !finish_to_memory;
    wire        memory_load = (mode == LD_DIAG_LOW) || (mode == LD_DIAG_HIGH) || (mode == LD_OFF) || (mode == LD_RAW);
    wire [2:0]  lag = address_b[2:0];
    wire [7:0]  lags_valid = {2'b00, products_valid};
    wire        lag_ready = (mode != LD_LAG) || lags_valid[lag];
    wire        load_go = running && (op == OP_LOAD) && lag_ready && !(|(dest_busy & dest_bit(dest))) &&
                          (!memory_load || (port_free && !write_hazard_a));
    wire        mac_a_go = running && (op == OP_MAC) && (step == 2'd0) && port_free && !write_hazard_a;
    wire        mac_b_go = running && (op == OP_MAC) && (step == 2'd1) &&
                           (mode[2] || (port_free && !write_hazard_b));
    wire        mac_go = (op == OP_MAC) && ((step == 2'd0) ? mac_a_go : (step == 2'd1) ? mac_b_go : running);
    wire        store_go = running && (op == OP_STORE) && port_free && !(|(dest_busy & dest_bit(dest)));
    wire        multiplier_free = !product_active && !fetch_b_arrived;
    wire [7:0]  roots_valid = {2'b11, y_valid};
    wire        source_ready = source[3] || roots_valid[source[2:0]];
    wire        scale_first = running && (op == OP_SCALE) && (step == 2'd0) && multiplier_free && source_ready &&
                              !(|(dest_busy & dest_bit(dest)));
    // a square starts when the real part of the scale has landed and the imaginary part is in rounding
    wire        scale_landing = !(issue_valid && issue_scale) && !(multiply_valid && multiply_scale) &&
                                !(pair_valid && pair_scale) && (!(round_valid && round_scale) || round_imag);
    wire        square_first = running && (op == OP_SQUARE) && (step == 2'd0) && multiplier_free && scale_landing;
    wire        issue_first_product = scale_first || square_first;
    wire        issue_second_product = running && (op == OP_SCALE || op == OP_SQUARE) && (step == 2'd1);
    wire [1:0]  pivot_dest = engine_mode ? ACC_P : ACC_A;
    wire        div_go = running && (op == OP_DIV) && !root_busy && !(|(dest_busy & dest_bit(pivot_dest)));
    reg         wait_go;

    always @(*) begin
        case (mode)
            WAIT_FILTER: wait_go = engine_filter && !pipeline_busy;
            WAIT_EDGE: wait_go = engine_edge;
            default: wait_go = !pipeline_busy;
        endcase
    end

    // the front pass ends when the wait for the filter pass meets an idle pipeline. The flag is set a
    // cycle ahead from the pipeline's next state, so that it leaves a register; the wait always
    // follows a scale, so the pipeline is never idle in its first cycle.
    wire pipeline_idle_next = !(|load_token[READ_LATENCY-2:0]) && !(|fetch_a_token[READ_LATENCY-2:0]) &&
                              !(|fetch_b_token) && !product_active && !issue_valid &&
                              !(multiply_valid && multiply_last) && !pair_valid &&
                              !(round_valid && round_scale && round_imag);
    wire front_done_next = engine_mode && (op == OP_WAIT) && (mode == WAIT_FILTER) && pipeline_idle_next &&
                           !wait_go;

    reciprocal_sqrt u_reciprocal_sqrt (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .start(div_go),
        .pivot(pivot),
        .busy(root_busy),
        .done(root_done),
        .root(root)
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
            pc <= 8'd0;
            step <= 2'd0;
            word_count <= 4'd0;
            engine_pending <= 1'b0;
            engine_done <= 1'b0;
            engine_front_done <= 1'b0;
            engine_result_valid <= 1'b0;
            load_token <= {READ_LATENCY{1'b0}};
            fetch_a_token <= {READ_LATENCY{1'b0}};
            fetch_b_token <= {READ_LATENCY{1'b0}};
            output_token <= {READ_LATENCY{1'b0}};
            for (stage = 0; stage < READ_LATENCY; stage = stage + 1) begin
                load_mode[stage] <= 3'd0;
                load_dest[stage] <= 2'd0;
                load_index[stage] <= 4'd0;
                fetch_mode[stage] <= 3'd0;
                fetch_y[stage] <= 3'd0;
                fetch_dest[stage] <= 2'd0;
                fetch_shift[stage] <= 3'd0;
                output_index[stage] <= 4'd0;
            end
            product_active <= 1'b0;
            product_count <= 2'd0;
            product_mode <= 3'd0;
            product_dest <= 2'd0;
            product_shift <= 3'd0;
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_imag <= 1'b0;
            issue_scale <= 1'b0;
            issue_dest <= 2'd0;
            issue_shift <= 3'd0;
            issue_tag <= 12'd0;
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            multiply_imag <= 1'b0;
            multiply_scale <= 1'b0;
            multiply_dest <= 2'd0;
            multiply_shift <= 3'd0;
            multiply_tag <= 12'd0;
            pair_valid <= 1'b0;
            pair_imag <= 1'b0;
            pair_scale <= 1'b0;
            pair_dest <= 2'd0;
            pair_amount <= 5'd0;
            pair_tag <= 12'd0;
            round_valid <= 1'b0;
            round_imag <= 1'b0;
            round_scale <= 1'b0;
            round_dest <= 2'd0;
            round_tag <= 12'd0;
            finish_valid <= 1'b0;
            finish_dest <= 2'd0;
            finish_tag <= 12'd0;
            y_valid <= 6'd0;
            root_index <= 3'd0;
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

            // product issue: a MAC runs four products, a scale, a square or a pivot term two
            issue_valid <= 1'b0;
            if (fetch_b_arrived) begin
                product_active <= 1'b1;
                product_count <= 2'd0;
                product_mode <= fetch_arrived_mode;
                product_dest <= fetch_dest[READ_LATENCY-1];
                product_shift <= fetch_shift[READ_LATENCY-1];
            end else if (product_active) begin
                product_count <= product_count + 2'd1;
                if (product_count == 2'd3 || (product_count == 2'd1 && product_dest == ACC_P))
                    product_active <= 1'b0;
            end
            if (product_active) begin
                issue_valid <= 1'b1;
                issue_first <= ~product_count[0];
                issue_last <= product_count[0];
                issue_imag <= product_count[1];
                issue_scale <= 1'b0;
                issue_dest <= product_dest;
                issue_shift <= product_shift;
            end
            if (issue_first_product || issue_second_product) begin
                issue_valid <= 1'b1;
                issue_first <= (op == OP_SCALE) || (step == 2'd0);
                issue_last <= (op == OP_SCALE) || (step == 2'd1);
                issue_imag <= (op == OP_SCALE) && step[0];
                issue_scale <= (op == OP_SCALE);
                issue_dest <= dest;
                issue_shift <= shift_code;
                issue_tag <= {target, address_a, raw};
            end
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
            engine_result_valid <= round_valid && round_scale && round_imag &&
                                   (round_tag[11:7] != TO_MEMORY) && (round_tag[11:7] != TO_ACCUMULATOR);
            engine_front_done <= front_done_next;
            finish_dest <= round_dest;
            finish_tag <= round_tag;

            case (state)
                IDLE: begin
                    word_count <= 4'd0;
                    pc <= 8'd0;
                    step <= 2'd0;
                    if (engine_pending || engine_start) begin
                        state <= ENGINE;
                        engine_pending <= 1'b0;
                        y_valid <= 6'd0;
                    end else if (estimate_valid) begin
                        state <= ACCEPT;
                    end
                end
                ACCEPT: begin
                    word_count <= word_count + 4'd1;
                    if (word_count == 4'd12) begin
                        state <= RUN;
                        pc <= 8'd0;
                        step <= 2'd0;
                        y_valid <= 6'd0;
                        floored <= 1'b0;
                    end
                end
                RUN, ENGINE: begin
                    case (op)
                        OP_LOAD: begin
                            if (load_go) begin
                                load_token[0] <= 1'b1;
                                load_mode[0] <= mode;
                                load_dest[0] <= dest;
                                load_index[0] <= address_b[3:0];
                                pc <= pc + 8'd1;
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
                                if (step == 2'd3 || (step == 2'd1 && dest == ACC_P)) begin
                                    step <= 2'd0;
                                    pc <= pc + 8'd1;
                                end
                            end
                        end
                        OP_STORE: begin
                            if (store_go)
                                pc <= pc + 8'd1;
                        end
                        OP_SCALE, OP_SQUARE: begin
                            if (issue_first_product) begin
                                step <= 2'd1;
                            end else if (step == 2'd1) begin
                                step <= 2'd0;
                                pc <= pc + 8'd1;
                            end
                        end
                        OP_DIV: begin
                            if (div_go) begin
                                root_index <= source[2:0];
                                if (pivot_floored && !engine_mode)
                                    floored <= 1'b1;
                                pc <= pc + 8'd1;
                            end
                        end
                        OP_WAIT: begin
                            if (wait_go)
                                pc <= pc + 8'd1;
                        end
                        default: begin
                            if (!pipeline_busy) begin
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

    // accumulator of the current operation
    reg signed [28:0] store_value_real;
    reg signed [28:0] store_value_imag;
    reg signed [33:0] store_real;
    reg signed [33:0] store_imag;

    always @(*) begin
        if (dest == ACC_B) begin
            store_value_real = second_real;
            store_value_imag = second_imag;
        end else begin
            store_value_real = accumulator_real;
            store_value_imag = accumulator_imag;
        end
        store_real = {{5{store_value_real[28]}}, store_value_real};
        store_imag = {{5{store_value_imag[28]}}, store_value_imag};
    end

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
                            if (mode == ST_SAT)
                                memory_write_data = {saturated24(store_imag), saturated24(store_real)};
                            else
                                memory_write_data = {store_imag[31:0], store_real[31:0]};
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

    function signed [31:0] lag_part(input [275:0] terms, input [2:0] lag_index, input imaginary, input [3:0] shift);
        reg signed [34:0] widened;
        begin
            case (lag_index)
                3'd1: widened = $signed(terms[46 + 23 * imaginary +: 23]);
                3'd2: widened = $signed(terms[92 + 23 * imaginary +: 23]);
                3'd3: widened = $signed(terms[138 + 23 * imaginary +: 23]);
                3'd4: widened = $signed(terms[184 + 23 * imaginary +: 23]);
                3'd5: widened = $signed(terms[230 + 23 * imaginary +: 23]);
                default: widened = 35'sd0;
            endcase
            widened = widened <<< shift;
            lag_part = {{8{widened[23]}}, widened[23:0]};
        end
    endfunction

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
                if (load_arrived_index[2:0] == 3'd0) begin
                    load_real = {8'd0, load_diagonal};
                    load_imag = 32'sd0;
                end else begin
                    load_real = lag_part(products, load_arrived_index[2:0], 1'b0, load_shift);
                    load_imag = lag_part(products, load_arrived_index[2:0], 1'b1, load_shift);
                end
            end
            LD_PORT: begin
                if (load_arrived_index == PORT_CROSS) begin
                    load_real = {{12{products_cross[19]}}, products_cross[19:0]};
                    load_imag = {{12{products_cross[39]}}, products_cross[39:20]};
                end else begin
                    load_real = engine_operand[31:0];
                    load_imag = engine_operand[63:32];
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

    // operands of the turned scale: re + im and im - re
    wire signed [29:0] turned_real = store_value_real + store_value_imag;
    wire signed [29:0] turned_imag = store_value_imag - store_value_real;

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

    // multiplier source of a scale: y, 46341 (2^15 sqrt 2 rounded) or a small factor
    reg signed [24:0] source_value;

    always @(*) begin
        case (source)
            SRC_Y0: source_value = {1'b0, y_value[0]};
            SRC_Y1: source_value = {1'b0, y_value[1]};
            SRC_Y2: source_value = {1'b0, y_value[2]};
            SRC_Y3: source_value = {1'b0, y_value[3]};
            SRC_Y4: source_value = {1'b0, y_value[4]};
            SRC_Y5: source_value = {1'b0, y_value[5]};
            SRC_SQRT2: source_value = 25'sd46341;
            SRC_MINUS1: source_value = -25'sd1;
            SRC_PLUS1: source_value = 25'sd1;
            SRC_MINUS2: source_value = -25'sd2;
            SRC_PLUS2: source_value = 25'sd2;
            default: source_value = -25'sd4;
        endcase
    end

    // product operands; the sign of each product is folded into b
    reg               sign_negative;
    reg signed [24:0] next_a;
    reg signed [24:0] next_b;
    reg signed [31:0] scale_operand;

    always @(*) begin
        if (turn) begin
            if (step[0])
                scale_operand = turned_imag;
            else
                scale_operand = turned_real;
        end else begin
            if (step[0])
                scale_operand = store_value_imag;
            else
                scale_operand = store_value_real;
        end
        next_a = 25'sd0;
        next_b = 25'sd0;
        sign_negative = 1'b0;
        if (product_active) begin
            next_a = product_count[0] ? operand_a[56:32] : operand_a[24:0];
            next_b = (product_count == 2'd0 || product_count == 2'd3) ? operand_b[24:0] : operand_b[56:32];
            case (product_count)
                2'd1: sign_negative = ~product_mode[0];
                2'd2: sign_negative = product_mode[0];
                default: sign_negative = 1'b0;
            endcase
            sign_negative = sign_negative ^ product_mode[1];
        end else if (op == OP_SQUARE) begin
            // p -= sq(L), from the scale that has just ended
            next_a = step[0] ? result_imag[24:0] : result_real[24:0];
            next_b = next_a;
            sign_negative = 1'b1;
        end else begin
            // clamping the accumulator to 25 bits changes no L, since y >= 2^16 saturates any clamped value
            next_a = clamped25(scale_operand);
            next_b = source_value;
            sign_negative = mode[1];
        end
    end

    wire [34:0] pair_shifted = shifted_pair(pair_sum, pair_amount);
    wire signed [33:0] round_result = round_base + {33'd0, round_up};
    wire        round_raw = round_tag[0];

    // one adder for every accumulator part, since a product pair lands one part a cycle
    wire        round_add = round_valid && !round_scale;
    reg signed [28:0] addend;

    always @(*) begin
        case (round_dest)
            ACC_A: addend = round_imag ? accumulator_imag : accumulator_real;
            ACC_B: addend = round_imag ? second_imag : second_real;
            default: addend = pivot_sum;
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

        // accumulators: loads, products, and a scale's result turned back
        if (load_arrived && load_arrived_dest == ACC_A) begin
            accumulator_real <= load_real[28:0];
            accumulator_imag <= load_imag[28:0];
        end else if (finish_to_accumulator && finish_dest == ACC_A) begin
            accumulator_real <= result_real[28:0];
            accumulator_imag <= result_imag[28:0];
        end else if (round_add && round_dest == ACC_A) begin
            if (round_imag)
                accumulator_imag <= accumulated;
            else
                accumulator_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_B) begin
            second_real <= load_real[28:0];
            second_imag <= load_imag[28:0];
        end else if (finish_to_accumulator && finish_dest == ACC_B) begin
            second_real <= result_real[28:0];
            second_imag <= result_imag[28:0];
        end else if (round_add && round_dest == ACC_B) begin
            if (round_imag)
                second_imag <= accumulated;
            else
                second_real <= accumulated;
        end
        if (load_arrived && load_arrived_dest == ACC_P)
            pivot_sum <= load_real[28:0];
        else if (round_add && round_dest == ACC_P && !round_imag)
            pivot_sum <= accumulated;
        else if (div_go && engine_mode)
            pivot_sum <= {6'd0, pivot};

        if (round_valid && round_scale) begin
            if (round_imag) begin
                if (round_raw)
                    result_imag <= round_result[31:0];
                else
                    result_imag <= saturated24(round_result);
            end else begin
                if (round_raw)
                    result_real <= round_result[31:0];
                else
                    result_real <= saturated24(round_result);
            end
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

        multiplier_a <= next_a;
        multiplier_b <= sign_negative ? -next_b : next_b;
        product <= multiplier_a * multiplier_b;
        if (multiply_valid)
            pair_sum <= multiply_first ? {product[49], product} : pair_sum + {product[49], product};
        round_base <= pair_shifted[34:1];
        round_up <= pair_shifted[0];

        if (root_done)
            for (index = 0; index < 6; index = index + 1)
                if (root_index == index)
                    y_value[index] <= root;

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
