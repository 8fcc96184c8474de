module estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         train_valid,
    input  wire [4:0]   train_index,
    input  wire [47:0]  train_data,
    input  wire [11:0]  train_tag,
    input  wire [23:0]  train_load,
    input  wire         verdict_valid,
    input  wire         verdict_commit,
    output wire         train_busy,

    output wire         estimate_valid,
    input  wire         estimate_ready,
    output wire [511:0] estimate_cov,
    output wire [319:0] estimate_taps,
    output reg  [11:0]  estimate_tag
);

    localparam FRONT_EMPTY = 2'd0;
    localparam FRONT_FILLING = 2'd1;
    localparam FRONT_FULL = 2'd2;
    localparam FRONT_ENGINE = 2'd3;

    localparam BACK_EMPTY = 2'd0;
    localparam BACK_RUN = 2'd1;
    localparam BACK_HOLD = 2'd2;
    localparam BACK_VALID = 2'd3;

    // residual parts issue at counts 0..87, operands at 5..92 and ring sums at 7..94
    localparam LAST_ISSUE = 7'd87;
    localparam FIRST_SELECT = 7'd5;
    localparam LAST_SELECT = 7'd92;
    localparam LAST_COUNT = 7'd94;

    reg  [1:0]  front_state;
    reg         front_verdict;
    reg         front_commit;
    reg  [1:0]  back_state;
    reg         back_verdict;
    reg         back_commit;
    reg  [6:0]  count;

    reg         round_valid;
    reg  [1:0]  round_part;
    reg         multiply_late;
    reg         multiply_early;
    reg         multiply_subtract;
    reg         accumulate_late;
    reg         accumulate_early;

    reg  [25:0] front_sequence;
    reg  [28:0] arrival_bits;
    reg  [11:0] front_tag;
    reg  [23:0] front_load;
    reg  [1055:0] copy;
    reg  [339:0] tap_sums;
    reg  [319:0] tap_payload;

    reg  [19:0] residual_sum_q;
    reg  [41:0] residual_next;
    reg  [55:0] residual_current;
    reg  [55:0] residual_previous;

    reg  signed [13:0] complex_a_real;
    reg  signed [13:0] complex_a_imag;
    reg  signed [13:0] complex_b_real;
    reg  signed [13:0] complex_b_imag;
    reg  signed [13:0] pair_left_1;
    reg  signed [13:0] pair_right_1;
    reg  signed [13:0] pair_left_2;
    reg  signed [13:0] pair_right_2;
    reg  signed [28:0] complex_real_term;
    reg  signed [28:0] complex_imag_term;
    reg  signed [28:0] pair_term;

    // training sequences, b(0) in bit 25
    function [25:0] training_sequence;
        input [2:0] code;
        begin
            case (code)
                3'd0: training_sequence = 26'b00100101110000100010010111;
                3'd1: training_sequence = 26'b00101101110111100010110111;
                3'd2: training_sequence = 26'b01000011101110100100001110;
                3'd3: training_sequence = 26'b01000111101101000100011110;
                3'd4: training_sequence = 26'b00011010111001000001101011;
                3'd5: training_sequence = 26'b01001110101100000100111010;
                3'd6: training_sequence = 26'b10100111110110001010011111;
                default: training_sequence = 26'b11101111000100101110111100;
            endcase
        end
    endfunction

    // verdict routing, oldest undecided burst first
    // a sample that ends its burst early can bring the first training sample and the verdict together
    wire arrival = train_valid & (front_state == FRONT_EMPTY | front_state == FRONT_FILLING);
    wire front_fresh = arrival & front_state == FRONT_EMPTY;
    wire front_held = front_state == FRONT_FILLING | front_state == FRONT_FULL;
    wire front_recorded = front_held & front_verdict;
    wire running = back_state == BACK_RUN;
    wire back_open = (running | back_state == BACK_HOLD) & ~back_verdict;
    wire front_open = front_fresh | (front_held & ~front_verdict);
    wire verdict_back = verdict_valid & back_open;
    wire verdict_front = verdict_valid & ~back_open & front_open;
    wire front_decided = front_recorded | verdict_front;
    wire front_kept = front_recorded ? front_commit : verdict_commit;
    wire front_drop = (front_fresh | front_held) & front_decided & ~front_kept;

    wire start = front_state == FRONT_FULL & back_state == BACK_EMPTY & ~front_drop;
    wire abort = running & back_verdict & ~back_commit;
    wire issuing = running & count <= LAST_ISSUE;
    wire release_copy = abort | (running & count == LAST_ISSUE);

    assign train_busy = front_state != FRONT_EMPTY;
    assign estimate_valid = back_state == BACK_VALID;

    // training copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_state <= FRONT_EMPTY;
            front_verdict <= 1'b0;
            front_commit <= 1'b0;
        end else begin
            case (front_state)
                FRONT_EMPTY: begin
                    if (arrival & ~front_drop)
                        front_state <= FRONT_FILLING;
                end
                FRONT_FILLING: begin
                    if (front_drop)
                        front_state <= FRONT_EMPTY;
                    else if (arrival & train_index == 5'd25)
                        front_state <= FRONT_FULL;
                end
                FRONT_FULL: begin
                    if (front_drop)
                        front_state <= FRONT_EMPTY;
                    else if (start)
                        front_state <= FRONT_ENGINE;
                end
                FRONT_ENGINE: begin
                    if (release_copy)
                        front_state <= FRONT_EMPTY;
                end
            endcase
            if (front_fresh | verdict_front) begin
                front_verdict <= verdict_front;
                front_commit <= verdict_commit;
            end
        end
    end

    // engine and result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_state <= BACK_EMPTY;
            back_verdict <= 1'b0;
            back_commit <= 1'b0;
            count <= 7'd0;
        end else begin
            case (back_state)
                BACK_EMPTY: begin
                    if (start) begin
                        back_state <= BACK_RUN;
                        back_verdict <= front_decided;
                        back_commit <= front_kept;
                        count <= 7'd0;
                    end
                end
                BACK_RUN: begin
                    count <= count + 7'd1;
                    if (abort)
                        back_state <= BACK_EMPTY;
                    else if (count == LAST_COUNT)
                        back_state <= back_verdict ? BACK_VALID : BACK_HOLD;
                end
                BACK_HOLD: begin
                    if (back_verdict)
                        back_state <= back_commit ? BACK_VALID : BACK_EMPTY;
                end
                BACK_VALID: begin
                    if (estimate_ready)
                        back_state <= BACK_EMPTY;
                end
            endcase
            if (verdict_back) begin
                back_verdict <= 1'b1;
                back_commit <= verdict_commit;
            end
        end
    end

    // arithmetic registers run on gated clocks
    wire copy_shift = (arrival & train_index >= 5'd4) | (issuing & count[1:0] == 2'd3);
    wire tap_update = arrival & train_index >= 5'd9 & train_index <= 5'd24;
    wire step_done = round_valid & round_part == 2'd3;

    wire gated_clk;
    wire copy_clk;
    wire tap_clk;
    wire payload_clk;
    wire residual_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(train_valid | start | running),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
    );

    clock_gate u_copy_gate (
        .clk(clk),
        .enable(copy_shift),
        .test_mode(test_mode),
        .gated_clk(copy_clk)
    );

    clock_gate u_tap_gate (
        .clk(clk),
        .enable(tap_update),
        .test_mode(test_mode),
        .gated_clk(tap_clk)
    );

    clock_gate u_payload_gate (
        .clk(clk),
        .enable(start),
        .test_mode(test_mode),
        .gated_clk(payload_clk)
    );

    clock_gate u_residual_gate (
        .clk(clk),
        .enable(step_done),
        .test_mode(test_mode),
        .gated_clk(residual_clk)
    );

    // burst parameters and training symbols
    wire [25:0] arrival_sequence = training_sequence(train_tag[10:8]);

    always @(posedge gated_clk) begin
        if (arrival & train_index == 5'd0) begin
            front_tag <= train_tag;
            front_load <= train_load;
        end
        // bits 25:21 hold b(s)..b(s-4) during residual step s
        if (arrival & train_index == 5'd0)
            front_sequence <= arrival_sequence;
        else if (issuing & count[1:0] == 2'd3)
            front_sequence <= {front_sequence[24:0], 1'b0};
        // bits 28:24 hold b(j-4)..b(j) while sample j arrives
        if (arrival & train_index == 5'd0)
            arrival_bits <= {3'b000, arrival_sequence};
        else if (arrival)
            arrival_bits <= {arrival_bits[27:0], 1'b0};
    end

    // copy of samples 4..25, read from the head during the run
    always @(posedge copy_clk) begin
        copy <= {train_data, copy[1055:48]};
    end

    // taps, accumulated as samples 9..24 arrive
    wire [4:0] arrival_window = arrival_bits[28:24];
    wire tap_restart = train_index == 5'd9;
    wire [319:0] tap_values;

    genvar word;
    generate
        for (word = 0; word < 20; word = word + 1) begin : taps
            wire signed [11:0] component = train_data[24 * (word / 10) + 12 * (word % 2) +: 12];
            wire signed [16:0] extended = {{5{component[11]}}, component};
            wire negate = arrival_window[(word % 10) / 2];
            wire signed [16:0] sum = tap_sums[17 * word +: 17];
            wire signed [16:0] base = tap_restart ? 17'sd0 : sum;

            always @(posedge tap_clk) begin
                tap_sums[17 * word +: 17] <= negate ? base - extended : base + extended;
            end

            assign tap_values[16 * word +: 16] = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
        end
    endgenerate

    always @(posedge payload_clk) begin
        tap_payload <= tap_values;
        estimate_tag <= front_tag;
    end

    assign estimate_taps = tap_payload;

    // residual parts from the captured taps, one a cycle (antenna 0 I and Q, then antenna 1)
    wire [1:0] part = count[1:0];
    wire [4:0] run_window = front_sequence[25:21];
    wire [47:0] head = copy[47:0];
    wire [11:0] head_component = head[12 * part +: 12];
    wire [19:0] scaled_sample = {{4{head_component[11]}}, head_component, 4'b0000};
    wire [99:0] tap_terms;

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : residual_taps
            wire [15:0] selected = tap_payload[160 * part[1] + 32 * k + 16 * part[0] +: 16];
            wire [19:0] extended = {{4{selected[15]}}, selected};
            assign tap_terms[20 * k +: 20] = run_window[k] ? extended : -extended;
        end
    endgenerate

    wire [19:0] residual_sum = scaled_sample + tap_terms[19:0] + tap_terms[39:20]
                             + tap_terms[59:40] + tap_terms[79:60] + tap_terms[99:80];

    always @(posedge gated_clk) begin
        residual_sum_q <= residual_sum;
    end

    // round to quarter LSBs, ties away from zero, and saturate to 14 bits
    wire [19:0] biased = residual_sum_q + {18'd0, ~residual_sum_q[19], residual_sum_q[19]};
    wire [17:0] quarter = biased[19:2];
    wire fits = quarter[17:13] == {5{quarter[13]}};
    wire [13:0] residual_value = fits ? quarter[13:0] : {quarter[17], {13{~quarter[17]}}};

    // parts 0..2 wait in a shift register until part 3 completes the step
    always @(posedge gated_clk) begin
        residual_next <= {residual_value, residual_next[41:14]};
    end

    always @(posedge residual_clk) begin
        residual_current <= {residual_value, residual_next};
        residual_previous <= residual_current;
    end

    // operands A = E_0(s), B = E_1(s), P = E_0(s-1) and Q = E_1(s-1)
    wire selecting = running & count >= FIRST_SELECT & count <= LAST_SELECT;
    wire [6:0] select_count = count - FIRST_SELECT;
    wire [1:0] phase = select_count[1:0];
    wire [4:0] select_step = select_count[6:2];

    wire signed [13:0] a_real = residual_current[13:0];
    wire signed [13:0] a_imag = residual_current[27:14];
    wire signed [13:0] b_real = residual_current[41:28];
    wire signed [13:0] b_imag = residual_current[55:42];
    wire signed [13:0] p_real = residual_previous[13:0];
    wire signed [13:0] p_imag = residual_previous[27:14];
    wire signed [13:0] q_real = residual_previous[41:28];
    wire signed [13:0] q_imag = residual_previous[55:42];

    // phases 0..3 give the complex unit A.P*, A.Q*, B.P*, B.Q*
    // and the pair unit |A|^2, |B|^2, Re B.A*, Im B.A*
    always @(posedge gated_clk) begin
        complex_a_real <= phase[1] ? b_real : a_real;
        complex_a_imag <= phase[1] ? b_imag : a_imag;
        complex_b_real <= phase[0] ? q_real : p_real;
        complex_b_imag <= phase[0] ? q_imag : p_imag;
        case (phase)
            2'd0: begin
                pair_left_1 <= a_real;
                pair_right_1 <= a_real;
                pair_left_2 <= a_imag;
                pair_right_2 <= a_imag;
            end
            2'd1: begin
                pair_left_1 <= b_real;
                pair_right_1 <= b_real;
                pair_left_2 <= b_imag;
                pair_right_2 <= b_imag;
            end
            2'd2: begin
                pair_left_1 <= b_real;
                pair_right_1 <= a_real;
                pair_left_2 <= b_imag;
                pair_right_2 <= a_imag;
            end
            default: begin
                pair_left_1 <= b_imag;
                pair_right_1 <= a_real;
                pair_left_2 <= b_real;
                pair_right_2 <= a_imag;
            end
        endcase
    end

    // products
    wire signed [27:0] product_rr = complex_a_real * complex_b_real;
    wire signed [27:0] product_ii = complex_a_imag * complex_b_imag;
    wire signed [27:0] product_ir = complex_a_imag * complex_b_real;
    wire signed [27:0] product_ri = complex_a_real * complex_b_imag;
    wire signed [27:0] pair_product_1 = pair_left_1 * pair_right_1;
    wire signed [27:0] pair_product_2 = pair_left_2 * pair_right_2;

    always @(posedge gated_clk) begin
        complex_real_term <= product_rr + product_ii;
        complex_imag_term <= product_ir - product_ri;
        pair_term <= multiply_subtract ? pair_product_1 - pair_product_2 : pair_product_1 + pair_product_2;
    end

    // schedule
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_part <= 2'd0;
            multiply_late <= 1'b0;
            multiply_early <= 1'b0;
            multiply_subtract <= 1'b0;
            accumulate_late <= 1'b0;
            accumulate_early <= 1'b0;
        end else begin
            round_valid <= issuing;
            round_part <= part;
            multiply_late <= selecting & select_step != 5'd0;
            multiply_early <= selecting & select_step != 5'd21;
            multiply_subtract <= phase == 2'd3;
            accumulate_late <= multiply_late;
            accumulate_early <= multiply_early;
        end
    end

    // covariance rings
    // the load seeds the diagonal sums, whose terms are never negative,
    // so saturating every partial sum from there gives sat32(R + L)
    wire [127:0] diagonal_start = {64'd0, 8'd0, front_load, 8'd0, front_load};
    wire [127:0] cross_real;
    wire [127:0] cross_imag;
    wire [127:0] current_pair;
    wire [127:0] previous_pair;

    covariance_ring u_cross_real (
        .clk(clk),
        .test_mode(test_mode),
        .load(start),
        .initial_values(128'd0),
        .step(accumulate_late),
        .term(complex_real_term),
        .values(cross_real)
    );

    covariance_ring u_cross_imag (
        .clk(clk),
        .test_mode(test_mode),
        .load(start),
        .initial_values(128'd0),
        .step(accumulate_late),
        .term(complex_imag_term),
        .values(cross_imag)
    );

    covariance_ring u_current_pair (
        .clk(clk),
        .test_mode(test_mode),
        .load(start),
        .initial_values(diagonal_start),
        .step(accumulate_late),
        .term(pair_term),
        .values(current_pair)
    );

    covariance_ring u_previous_pair (
        .clk(clk),
        .test_mode(test_mode),
        .load(start),
        .initial_values(diagonal_start),
        .step(accumulate_early),
        .term(pair_term),
        .values(previous_pair)
    );

    // R' words (diagonal, then real and imaginary of R10, R20, R21, R30, R31, R32)
    assign estimate_cov = {
        current_pair[127:96], current_pair[95:64],
        cross_imag[127:96], cross_real[127:96],
        cross_imag[95:64], cross_real[95:64],
        cross_imag[63:32], cross_real[63:32],
        cross_imag[31:0], cross_real[31:0],
        previous_pair[127:96], previous_pair[95:64],
        current_pair[63:32], current_pair[31:0],
        previous_pair[63:32], previous_pair[31:0]
    };

endmodule
