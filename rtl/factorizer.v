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
    output reg          count_floored
);

    // the wrapper's input, macro and output registers give three cycles from request to data
    localparam READ_LATENCY = 3;

    // unit states
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ACCEPT = 3'd1;
    localparam [2:0] RUN = 3'd2;
    localparam [2:0] OUTPUT_WAIT = 3'd3;
    localparam [2:0] OUTPUT = 3'd4;

    // microcode operations
    localparam [2:0] OP_LOAD = 3'd0;
    localparam [2:0] OP_MAC = 3'd1;
    localparam [2:0] OP_STORE = 3'd2;
    localparam [2:0] OP_SCALE = 3'd3;
    localparam [2:0] OP_DIV = 3'd4;
    localparam [2:0] OP_END = 3'd5;

    // load modes
    localparam [2:0] LD_ZERO = 3'd0;
    localparam [2:0] LD_DIAG_LOW = 3'd1;
    localparam [2:0] LD_DIAG_HIGH = 3'd2;
    localparam [2:0] LD_OFF = 3'd3;
    localparam [2:0] LD_RAW = 3'd4;

    // multiply modes: bit 0 conjugates b, bit 1 subtracts, bit 2 takes b from y
    localparam [2:0] MC_ADD = 3'd0;
    localparam [2:0] MC_SUB_CONJ = 3'd3;
    localparam [2:0] MC_ADD_Y = 3'd4;
    localparam [2:0] ST_RAW = 3'd0;
    localparam [2:0] ST_SAT = 3'd1;
    localparam [2:0] SC_L = 3'd0;
    localparam [2:0] SC_V = 3'd2;

    // F word map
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

    // rnd(x, k) for k > 0, ties away from zero
    function signed [50:0] rounded(input signed [50:0] value, input [4:0] shift);
        reg signed [50:0] bias;
        begin
            bias = (51'sd1 <<< (shift - 5'd1)) - $signed({50'd0, value[50]});
            rounded = (value + bias) >>> shift;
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
    reg  [6:0]  pc;
    reg  [1:0]  step;
    reg  [3:0]  word_count;
    wire        datapath_clk;

    wire [17:0] instruction = program_word(pc);
    wire [2:0]  op = instruction[17:15];
    wire [2:0]  mode = instruction[14:12];
    wire [5:0]  address_a = instruction[11:6];
    wire [5:0]  address_b = instruction[5:0];
    wire [1:0]  y_index = instruction[1:0];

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
    reg  [2:0]  fetch_mode [0:READ_LATENCY-1];
    reg  [1:0]  fetch_y [0:READ_LATENCY-1];
    reg  [3:0]  output_index [0:READ_LATENCY-1];
    wire        load_arrived = load_token[READ_LATENCY-1];
    wire        fetch_a_arrived = fetch_a_token[READ_LATENCY-1];
    wire        fetch_b_arrived = fetch_b_token[READ_LATENCY-1];
    wire        output_arrived = output_token[READ_LATENCY-1];
    wire [2:0]  load_arrived_mode = load_mode[READ_LATENCY-1];
    wire [2:0]  fetch_arrived_mode = fetch_mode[READ_LATENCY-1];
    wire [1:0]  fetch_arrived_y = fetch_y[READ_LATENCY-1];
    wire [3:0]  output_arrived_index = output_index[READ_LATENCY-1];
    integer     stage;
    reg         product_active;
    reg  [1:0]  product_count;
    reg  [2:0]  product_mode;
    reg         issue_valid;
    reg         issue_first;
    reg         issue_last;
    reg         issue_imag;
    reg         issue_scale;
    reg         multiply_valid;
    reg         multiply_first;
    reg         multiply_last;
    reg         multiply_imag;
    reg         multiply_scale;
    reg         pair_valid;
    reg         pair_imag;
    reg         pair_scale;
    reg         round_valid;
    reg         round_imag;
    reg         round_scale;

    // datapath registers
    reg signed [4:0]  exponent;
    reg        [11:0] tag;
    reg signed [31:0] accumulator_real;
    reg signed [31:0] accumulator_imag;
    reg        [63:0] operand_a_fetch;
    reg        [63:0] operand_a;
    reg        [63:0] operand_b;
    reg signed [24:0] multiplier_a;
    reg signed [24:0] multiplier_b;
    reg signed [49:0] product;
    reg signed [50:0] pair_sum;
    reg signed [33:0] round_result;
    reg        [31:0] result_real;
    reg        [31:0] result_imag;
    reg        [23:0] y_value [0:3];
    reg        [3:0]  y_valid;
    reg               floored;

    wire pipeline_busy = (|load_token) | (|fetch_a_token) | (|fetch_b_token) | product_active |
                         issue_valid | multiply_valid | pair_valid | round_valid;

    // pivot of the current DIV: p = ACC real part, floored below 256
    wire        pivot_floored = (accumulator_real < 32'sd256);
    wire [22:0] pivot = pivot_floored ? 23'd256 : accumulator_real[22:0];

    wire        root_busy;
    wire        root_done;
    wire [23:0] root;
    reg  [1:0]  root_index;

    reciprocal_sqrt u_reciprocal_sqrt (
        .clk(datapath_clk),
        .rst_n(rst_n),
        .start(state == RUN && op == OP_DIV && !pipeline_busy && !root_busy),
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
            pc <= 7'd0;
            step <= 2'd0;
            word_count <= 4'd0;
            load_token <= {READ_LATENCY{1'b0}};
            fetch_a_token <= {READ_LATENCY{1'b0}};
            fetch_b_token <= {READ_LATENCY{1'b0}};
            output_token <= {READ_LATENCY{1'b0}};
            for (stage = 0; stage < READ_LATENCY; stage = stage + 1) begin
                load_mode[stage] <= 3'd0;
                fetch_mode[stage] <= 3'd0;
                fetch_y[stage] <= 2'd0;
                output_index[stage] <= 4'd0;
            end
            product_active <= 1'b0;
            product_count <= 2'd0;
            product_mode <= 3'd0;
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_imag <= 1'b0;
            issue_scale <= 1'b0;
            multiply_valid <= 1'b0;
            multiply_first <= 1'b0;
            multiply_last <= 1'b0;
            multiply_imag <= 1'b0;
            multiply_scale <= 1'b0;
            pair_valid <= 1'b0;
            pair_imag <= 1'b0;
            pair_scale <= 1'b0;
            round_valid <= 1'b0;
            round_imag <= 1'b0;
            round_scale <= 1'b0;
            y_valid <= 4'd0;
            root_index <= 2'd0;
            floored <= 1'b0;
            factor_valid <= 1'b0;
            count_floored <= 1'b0;
        end else begin
            count_floored <= 1'b0;
            if (factor_valid && factor_ready)
                factor_valid <= 1'b0;

            // read returns
            load_token <= {load_token[READ_LATENCY-2:0], 1'b0};
            fetch_a_token <= {fetch_a_token[READ_LATENCY-2:0], 1'b0};
            fetch_b_token <= {fetch_b_token[READ_LATENCY-2:0], 1'b0};
            output_token <= {output_token[READ_LATENCY-2:0], 1'b0};
            for (stage = 1; stage < READ_LATENCY; stage = stage + 1) begin
                load_mode[stage] <= load_mode[stage - 1];
                fetch_mode[stage] <= fetch_mode[stage - 1];
                fetch_y[stage] <= fetch_y[stage - 1];
                output_index[stage] <= output_index[stage - 1];
            end
            if (root_done)
                y_valid[root_index] <= 1'b1;

            // product issue: a MAC runs four products, a SCALE two
            issue_valid <= 1'b0;
            if (fetch_b_arrived) begin
                product_active <= 1'b1;
                product_count <= 2'd0;
                product_mode <= fetch_arrived_mode;
            end else if (product_active) begin
                product_count <= product_count + 2'd1;
                if (product_count == 2'd3)
                    product_active <= 1'b0;
            end
            if (product_active) begin
                issue_valid <= 1'b1;
                issue_first <= ~product_count[0];
                issue_last <= product_count[0];
                issue_imag <= product_count[1];
                issue_scale <= 1'b0;
            end
            if (state == RUN && op == OP_SCALE && step != 2'd2 &&
                (step == 2'd1 || (!pipeline_busy && y_valid[y_index]))) begin
                issue_valid <= 1'b1;
                issue_first <= 1'b1;
                issue_last <= 1'b1;
                issue_imag <= step[0];
                issue_scale <= 1'b1;
            end
            multiply_valid <= issue_valid;
            multiply_first <= issue_first;
            multiply_last <= issue_last;
            multiply_imag <= issue_imag;
            multiply_scale <= issue_scale;
            pair_valid <= multiply_valid && multiply_last;
            pair_imag <= multiply_imag;
            pair_scale <= multiply_scale;
            round_valid <= pair_valid;
            round_imag <= pair_imag;
            round_scale <= pair_scale;

            case (state)
                IDLE: begin
                    word_count <= 4'd0;
                    if (estimate_valid)
                        state <= ACCEPT;
                end
                ACCEPT: begin
                    word_count <= word_count + 4'd1;
                    if (word_count == 4'd12) begin
                        state <= RUN;
                        pc <= 7'd0;
                        step <= 2'd0;
                        y_valid <= 4'd0;
                        floored <= 1'b0;
                    end
                end
                RUN: begin
                    case (op)
                        OP_LOAD: begin
                            load_token[0] <= 1'b1;
                            load_mode[0] <= mode;
                            pc <= pc + 7'd1;
                        end
                        OP_MAC: begin
                            step <= step + 2'd1;
                            if (step == 2'd1) begin
                                fetch_b_token[0] <= 1'b1;
                                fetch_mode[0] <= mode;
                                fetch_y[0] <= y_index;
                            end
                            if (step == 2'd0)
                                fetch_a_token[0] <= 1'b1;
                            if (step == 2'd3)
                                pc <= pc + 7'd1;
                        end
                        OP_STORE: begin
                            if (!pipeline_busy)
                                pc <= pc + 7'd1;
                        end
                        OP_SCALE: begin
                            if (step == 2'd0) begin
                                if (!pipeline_busy && y_valid[y_index])
                                    step <= 2'd1;
                            end else if (step == 2'd1) begin
                                step <= 2'd2;
                            end else if (!pipeline_busy) begin
                                step <= 2'd0;
                                pc <= pc + 7'd1;
                            end
                        end
                        OP_DIV: begin
                            if (!pipeline_busy && !root_busy) begin
                                root_index <= y_index;
                                if (pivot_floored)
                                    floored <= 1'b1;
                                pc <= pc + 7'd1;
                            end
                        end
                        default: begin
                            if (!pipeline_busy)
                                state <= OUTPUT_WAIT;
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

    // F port requests
    always @(*) begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = 6'd0;
        memory_write_data = 64'd0;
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
            RUN: begin
                case (op)
                    OP_LOAD: begin
                        memory_enable = (mode != LD_ZERO);
                        memory_address = address_a;
                    end
                    OP_MAC: begin
                        memory_enable = (step == 2'd0) || (step == 2'd1 && !mode[2]);
                        memory_address = (step == 2'd0) ? address_a : address_b;
                    end
                    OP_STORE: begin
                        memory_enable = !pipeline_busy;
                        memory_write = 1'b1;
                        memory_address = address_a;
                        if (mode == ST_SAT)
                            memory_write_data = {saturated24({{2{accumulator_imag[31]}}, accumulator_imag}),
                                                 saturated24({{2{accumulator_real[31]}}, accumulator_real})};
                        else
                            memory_write_data = {accumulator_imag, accumulator_real};
                    end
                    OP_SCALE: begin
                        memory_enable = (step == 2'd2) && !pipeline_busy;
                        memory_write = 1'b1;
                        memory_address = address_a;
                        memory_write_data = {result_imag, result_real};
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

    // product operands; the sign of each product is folded into b
    reg               sign_negative;
    reg signed [24:0] next_a;
    reg signed [24:0] next_b;

    always @(*) begin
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
        end else begin
            // clamping the accumulator to 25 bits changes no L, since y >= 2^16 saturates any clamped value
            next_a = step[0] ? clamped25(accumulator_imag) : clamped25(accumulator_real);
            next_b = {1'b0, y_value[y_index]};
            sign_negative = mode[1];
        end
    end

    wire signed [50:0] rounded_pair = rounded(pair_sum, pair_scale ? 5'd16 : 5'd22);

    // arithmetic datapath
    integer     tap_word;

    always @(posedge datapath_clk) begin
        if (state == ACCEPT && word_count == 4'd0) begin
            exponent <= exponent_next[4:0];
            tag <= estimate_tag;
        end

        if (load_arrived) begin
            case (load_arrived_mode)
                LD_DIAG_LOW: begin
                    accumulator_real <= normalized(memory_read_data[31:0], exponent);
                    accumulator_imag <= 32'sd0;
                end
                LD_DIAG_HIGH: begin
                    accumulator_real <= normalized(memory_read_data[63:32], exponent);
                    accumulator_imag <= 32'sd0;
                end
                LD_OFF: begin
                    accumulator_real <= normalized(memory_read_data[31:0], exponent);
                    accumulator_imag <= normalized(memory_read_data[63:32], exponent);
                end
                LD_RAW: begin
                    accumulator_real <= memory_read_data[31:0];
                    accumulator_imag <= memory_read_data[63:32];
                end
                default: begin
                    accumulator_real <= 32'sd0;
                    accumulator_imag <= 32'sd0;
                end
            endcase
        end else if (round_valid && !round_scale) begin
            if (round_imag)
                accumulator_imag <= accumulator_imag + round_result[31:0];
            else
                accumulator_real <= accumulator_real + round_result[31:0];
        end

        if (round_valid && round_scale) begin
            if (round_imag)
                result_imag <= saturated24(round_result);
            else
                result_real <= saturated24(round_result);
        end

        if (fetch_a_arrived)
            operand_a_fetch <= memory_read_data;
        if (fetch_b_arrived) begin
            operand_a <= operand_a_fetch;
            if (fetch_arrived_mode[2])
                operand_b <= {32'd0, 8'd0, y_value[fetch_arrived_y]};
            else
                operand_b <= memory_read_data;
        end

        multiplier_a <= next_a;
        multiplier_b <= sign_negative ? -next_b : next_b;
        product <= multiplier_a * multiplier_b;
        if (multiply_valid)
            pair_sum <= multiply_first ? {product[49], product} : pair_sum + {product[49], product};
        round_result <= rounded_pair[33:0];

        if (root_done)
            y_value[root_index] <= root;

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
