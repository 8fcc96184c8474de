module whitener (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         factor_valid,
    output reg          factor_ready,
    input  wire [255:0] factor_g,
    input  wire [319:0] factor_taps,
    input  wire [11:0]  factor_tag,
    output wire         raw_read_enable,
    output wire         raw_read_buffer,
    output wire [7:0]   raw_read_address,
    input  wire [47:0]  raw_read_data,
    output reg          raw_release,
    output wire         whitened_valid,
    input  wire         whitened_ready,
    output wire [215:0] whitened_g,
    output wire [11:0]  whitened_tag,
    output reg  [5:0]   products_valid,
    output wire [275:0] products,
    output reg  [4:0]   products_shift,
    output reg  [39:0]  products_cross,
    output reg  [37:0]  products_tail,
    output wire         z_valid,
    output wire [7:0]   z_address,
    output wire [63:0]  z_word,
    input  wire         stream_write_request,
    input  wire [7:0]   stream_write_address,
    input  wire [63:0]  stream_write_data,
    output wire         stream_write_grant,
    input  wire         stream_busy,
    output reg          samples_done,
    input  wire         filter_enable,
    input  wire         filter_write,
    input  wire [7:0]   filter_address,
    input  wire [63:0]  filter_data,
    input  wire         burst_valid,
    input  wire         w_read_enable,
    input  wire [7:0]   w_read_address,
    output wire [63:0]  w_read_data
);

    // raw and W reads return data three cycles after the request
    localparam READ_LATENCY = 3;

    // burst states
    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] PEAK = 3'd1;
    localparam [2:0] GAP = 3'd2;
    localparam [2:0] TAPS = 3'd3;
    localparam [2:0] SAMPLES = 3'd4;
    localparam [2:0] FINISH = 3'd5;
    localparam [2:0] OFFER = 3'd6;

    // pass kinds: the taps run twice, for the peak P and then for g, so gf is never stored
    localparam [1:0] KIND_PEAK = 2'd0;
    localparam [1:0] KIND_TAPS = 2'd1;
    localparam [1:0] KIND_SAMPLES = 2'd2;

    localparam [7:0] TAP_ITEMS = 8'd12;
    localparam [7:0] SAMPLE_ITEMS = 8'd128;
    localparam       READ_PHASE = (READ_LATENCY == 3) ? 1'b0 : 1'b1;

    // rnd(x, k) and saturation to 9 (narrow) or 11 bits, for k = -11 .. 27. the shift comes first:
    // floor(x / 2^(k-1)) gains one unless x < 0 and no bit is dropped, and its lowest bit is
    // then dropped, so the add is only as wide as the result and its saturation check
    function [10:0] rounded(input signed [33:0] value, input signed [6:0] shift, input narrow);
        reg        [5:0]  places;
        reg signed [45:0] quotient;
        reg        [45:0] dropped;
        reg        [12:0] total;
        begin
            places = shift[5:0] + 6'd11;
            quotient = $signed({value, 12'd0}) >>> places;
            dropped = {value, 12'd0} & ~({46{1'b1}} << places);
            total = {quotient[11], quotient[11:0]} + {12'd0, !value[33] || (dropped != 46'd0)};
            if (narrow) begin
                if (quotient[45:9] != {37{quotient[45]}})
                    rounded = quotient[45] ? 11'h700 : 11'h0ff;
                else if (total[10:9] == 2'b01)
                    rounded = 11'h0ff;
                else
                    rounded = {{2{total[9]}}, total[9:1]};
            end else begin
                if (quotient[45:11] != {35{quotient[45]}})
                    rounded = quotient[45] ? 11'h400 : 11'h3ff;
                else if (total[12:11] == 2'b01)
                    rounded = 11'h3ff;
                else
                    rounded = total[11:1];
            end
        end
    endfunction

    // byte of H for tap item 2k + high (low byte unsigned, high byte signed), zero at k = 5
    function [11:0] tap_byte(input [319:0] taps, input [1:0] word, input [3:0] item);
        integer k;
        reg [15:0] value;
        begin
            value = 16'd0;
            for (k = 0; k < 5; k = k + 1)
                if (item[3:1] == k)
                    value = taps[16 * (10 * word[1] + 2 * k + word[0]) +: 16];
            tap_byte = item[0] ? {{4{value[15]}}, value[15:8]} : {4'd0, value[7:0]};
        end
    endfunction

    function [15:0] g_word(input [255:0] g, input [3:0] index);
        begin
            g_word = g[16 * index +: 16];
        end
    endfunction

    reg  [2:0]  state;
    reg  [8:0]  cycle;
    reg         raw_buffer;
    reg         w_target;
    reg         w_announced;
    reg  [READ_LATENCY-1:0] w_select;
    reg         cross_active;
    reg  [5:0]  cross_step;
    wire        datapath_clk;

    wire [7:0]  slot = cycle[8:1];
    wire        phase = cycle[0];
    wire [7:0]  items = (state == SAMPLES) ? SAMPLE_ITEMS : TAP_ITEMS;
    wire        in_pass = (state == PEAK) || (state == TAPS) || (state == SAMPLES);
    wire        pass_end = in_pass && phase && (slot == items + 8'd1);
    wire        compute = in_pass && (slot >= 8'd2);
    wire [7:0]  compute_item = slot - 8'd2;
    wire        latch = in_pass && phase && (slot >= 8'd1) && (slot <= items);
    wire [7:0]  latch_item = slot - 8'd1;
    wire [1:0]  kind = (state == PEAK) ? KIND_PEAK : (state == TAPS) ? KIND_TAPS : KIND_SAMPLES;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable((state != IDLE) || cross_active),
        .test_mode(test_mode),
        .gated_clk(datapath_clk)
    );

    // raw reads: items 0..65 are samples 0..65, items 66..127 are samples 86..147
    assign raw_read_enable = (state == SAMPLES) && (phase == READ_PHASE) && (slot < SAMPLE_ITEMS);
    assign raw_read_address = (slot < 8'd66) ? slot : slot + 8'd20;
    assign raw_read_buffer = raw_buffer;

    // pipeline tokens
    reg         token1_valid;
    reg         token1_phase;
    reg  [7:0]  token1_item;
    reg  [1:0]  token1_kind;
    reg         token2_valid;
    reg         token2_phase;
    reg  [7:0]  token2_item;
    reg  [1:0]  token2_kind;
    reg         token3_valid;
    reg         token3_phase;
    reg  [7:0]  token3_item;
    reg  [1:0]  token3_kind;
    reg         token4_valid;
    reg         token4_phase;
    reg  [7:0]  token4_item;
    reg  [1:0]  token4_kind;
    reg         write_valid;
    wire        pipeline_busy = token1_valid | token2_valid | token3_valid | token4_valid | write_valid;

    // datapath registers
    reg  [11:0] tag_work;
    reg  [11:0] current_0_real;
    reg  [11:0] current_0_imag;
    reg  [11:0] current_1_real;
    reg  [11:0] current_1_imag;
    reg  [11:0] previous_0_real;
    reg  [11:0] previous_0_imag;
    reg  [11:0] previous_1_real;
    reg  [11:0] previous_1_imag;
    reg  [8:0]  earlier_0_real;
    reg  [8:0]  earlier_0_imag;
    reg  [8:0]  earlier_1_real;
    reg  [8:0]  earlier_1_imag;
    // widths from the bounds: a sample sum below 2^29, a low byte sum below 2^26 and gf below
    // 2^33, all in magnitude. the byte passes join modulo 2^34, so the high byte needs no more
    reg signed [27:0] z_product_0;
    reg signed [27:0] z_product_1;
    reg signed [27:0] z_product_2;
    reg signed [27:0] z_product_3;
    reg signed [27:0] hold_real;
    reg signed [27:0] hold_imag;
    reg signed [29:0] sum_real;
    reg signed [29:0] sum_imag;
    reg signed [26:0] sum_real_delay_1;
    reg signed [26:0] sum_imag_delay_1;
    reg signed [26:0] sum_real_delay_2;
    reg signed [26:0] sum_imag_delay_2;
    reg signed [33:0] value_real;
    reg signed [33:0] value_imag;
    reg  [34:0] peak_bits;
    reg signed [6:0]  tap_shift;
    reg  [10:0] round_real;
    reg  [10:0] round_imag;
    reg  [10:0] z0_real;
    reg  [10:0] z0_imag;
    reg  [7:0]  write_address;
    reg  [43:0] write_data;
    reg  [215:0] g_work;

    // whitening products, with the G words of the phase chosen a cycle ahead
    wire        next_phase = in_pass && !phase;
    reg         [15:0] g_x_real;
    reg         [15:0] g_x_imag;
    reg         [15:0] g_y_real;
    reg         [15:0] g_y_imag;
    // G_0,3 is zero and G_0,2, G_1,3 are real (diagonal of V), so one multiplier serves both in phase 0
    reg  signed [15:0] g_z_first;
    reg  signed [15:0] g_z_second;

    always @(posedge datapath_clk) begin
        g_x_real <= g_word(factor_g, next_phase ? 4'd8 : 4'd0);
        g_x_imag <= g_word(factor_g, next_phase ? 4'd9 : 4'd1);
        g_y_real <= g_word(factor_g, next_phase ? 4'd10 : 4'd2);
        g_y_imag <= g_word(factor_g, next_phase ? 4'd11 : 4'd3);
        g_z_first <= next_phase ? g_word(factor_g, 4'd12) : g_word(factor_g, 4'd4);
        g_z_second <= next_phase ? g_word(factor_g, 4'd13) : g_word(factor_g, 4'd14);
    end
    wire signed [11:0] z_operand_1 = phase ? current_0_imag : current_1_real;
    wire signed [11:0] z_operand_3 = phase ? current_0_real : current_1_imag;
    wire signed [28:0] x_real;
    wire signed [28:0] x_imag;
    wire signed [28:0] y_real;
    wire signed [28:0] y_imag;

    complex_multiplier u_multiplier_x (
        .clk(datapath_clk),
        .a_real(g_x_real),
        .a_imag(g_x_imag),
        .b_real(previous_0_real),
        .b_imag(previous_0_imag),
        .product_real(x_real),
        .product_imag(x_imag)
    );

    complex_multiplier u_multiplier_y (
        .clk(datapath_clk),
        .a_real(g_y_real),
        .a_imag(g_y_imag),
        .b_real(previous_1_real),
        .b_imag(previous_1_imag),
        .product_real(y_real),
        .product_imag(y_imag)
    );

    // W buffers: the target takes the whitened samples and the prefilter's stream words in the
    // free cycles, the other serves the prefilter's filter pass and then the trellis
    wire        zero_write = (state == PEAK) && (cycle < 9'd5);
    wire        own_write = zero_write || write_valid;
    wire        w_write_enable = own_write || stream_write_request;
    wire [7:0]  w_write_address = zero_write ? 8'd189 + cycle[7:0] : write_valid ? write_address : stream_write_address;
    wire [63:0] write_word = {{5{write_data[43]}}, write_data[43:33], {5{write_data[32]}}, write_data[32:22],
                              {5{write_data[21]}}, write_data[21:11], {5{write_data[10]}}, write_data[10:0]};
    wire [63:0] w_write_data = zero_write ? 64'd0 : write_valid ? write_word : stream_write_data;
    wire        read_side_enable = burst_valid ? w_read_enable : filter_enable;
    wire        read_side_write = !burst_valid && filter_write;
    wire [7:0]  read_side_address = burst_valid ? w_read_address : filter_address;
    wire [63:0] w0_read_data;
    wire [63:0] w1_read_data;

    assign stream_write_grant = stream_write_request && !own_write;

    mem_sp_256x64 u_mem_w0 (
        .clk(clk),
        .enable(w_target ? read_side_enable : w_write_enable),
        .write(w_target ? read_side_write : 1'b1),
        .address(w_target ? read_side_address : w_write_address),
        .write_data(w_target ? filter_data : w_write_data),
        .read_data(w0_read_data)
    );

    mem_sp_256x64 u_mem_w1 (
        .clk(clk),
        .enable(w_target ? w_write_enable : read_side_enable),
        .write(w_target ? 1'b1 : read_side_write),
        .address(w_target ? w_write_address : read_side_address),
        .write_data(w_target ? w_write_data : filter_data),
        .read_data(w1_read_data)
    );

    assign w_read_data = w_select[READ_LATENCY-1] ? w1_read_data : w0_read_data;

    // burst control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            cycle <= 9'd0;
            raw_buffer <= 1'b0;
            w_target <= 1'b0;
            w_announced <= 1'b0;
            w_select <= {READ_LATENCY{1'b0}};
            factor_ready <= 1'b0;
            raw_release <= 1'b0;
            samples_done <= 1'b0;
            token1_valid <= 1'b0;
            token1_phase <= 1'b0;
            token1_item <= 8'd0;
            token1_kind <= 2'd0;
            token2_valid <= 1'b0;
            token2_phase <= 1'b0;
            token2_item <= 8'd0;
            token2_kind <= 2'd0;
            token3_valid <= 1'b0;
            token3_phase <= 1'b0;
            token3_item <= 8'd0;
            token3_kind <= 2'd0;
            token4_valid <= 1'b0;
            token4_phase <= 1'b0;
            token4_item <= 8'd0;
            token4_kind <= 2'd0;
            write_valid <= 1'b0;
        end else begin
            factor_ready <= 1'b0;
            raw_release <= 1'b0;
            samples_done <= 1'b0;
            w_select <= {w_select[READ_LATENCY-2:0], w_announced};

            token1_valid <= compute;
            token1_phase <= phase;
            token1_item <= compute_item;
            token1_kind <= kind;
            token2_valid <= token1_valid;
            token2_phase <= token1_phase;
            token2_item <= token1_item;
            token2_kind <= token1_kind;
            token3_valid <= token2_valid && (token2_kind == KIND_SAMPLES || token2_item[0]);
            token3_phase <= token2_phase;
            token3_item <= token2_item;
            token3_kind <= token2_kind;
            token4_valid <= token3_valid && (token3_kind != KIND_PEAK);
            token4_phase <= token3_phase;
            token4_item <= token3_item;
            token4_kind <= token3_kind;
            write_valid <= token4_valid && (token4_kind == KIND_SAMPLES) && token4_phase &&
                           (token4_item != 8'd66);

            case (state)
                IDLE: begin
                    cycle <= 9'd0;
                    if (factor_valid)
                        state <= PEAK;
                end
                PEAK: begin
                    cycle <= cycle + 9'd1;
                    if (pass_end)
                        state <= GAP;
                end
                GAP: begin
                    cycle <= 9'd0;
                    if (!pipeline_busy)
                        state <= TAPS;
                end
                TAPS: begin
                    cycle <= cycle + 9'd1;
                    if (pass_end)
                        state <= OFFER;
                end
                OFFER: begin
                    cycle <= 9'd0;
                    if (whitened_valid && whitened_ready)
                        state <= SAMPLES;
                end
                SAMPLES: begin
                    cycle <= cycle + 9'd1;
                    if (pass_end) begin
                        state <= FINISH;
                        factor_ready <= 1'b1;
                        raw_release <= 1'b1;
                        raw_buffer <= ~raw_buffer;
                    end
                end
                // the target turns over only once the trellis has released the other buffer
                FINISH: begin
                    if (!pipeline_busy && (&products_valid) && !stream_busy && !burst_valid) begin
                        state <= IDLE;
                        samples_done <= 1'b1;
                        w_announced <= w_target;
                        w_target <= ~w_target;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // tap cross-products, from the moment the prefilter takes the taps
    localparam [5:0] CROSS_STEPS = 6'd36;

    wire cross_start = whitened_valid && whitened_ready;
    wire cross_issue = cross_start || (cross_step != 6'd0);
    reg  term_valid;
    reg  term_last;
    reg  [2:0] term_lag_held;
    reg  cross_done;
    reg  [2:0] cross_done_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_active <= 1'b0;
            cross_step <= 6'd0;
            products_valid <= 6'd0;
            term_valid <= 1'b0;
            cross_done <= 1'b0;
        end else begin
            term_valid <= cross_issue;
            cross_done <= term_valid && term_last;
            if (cross_issue)
                cross_step <= (cross_step == CROSS_STEPS - 6'd1) ? 6'd0 : cross_step + 6'd1;
            if (cross_start) begin
                cross_active <= 1'b1;
                products_valid <= 6'd0;
            end else if (cross_done) begin
                products_valid[cross_done_lag] <= 1'b1;
                if (cross_done_lag == 3'd5)
                    cross_active <= 1'b0;
            end
        end
    end

    // bitlen of the peak and the tap shift t = bitlen(P) - 8
    reg  [5:0]  peak_length;
    integer     bit_index;

    always @(*) begin
        peak_length = 6'd0;
        for (bit_index = 0; bit_index < 35; bit_index = bit_index + 1)
            if (peak_bits[bit_index])
                peak_length = bit_index[5:0] + 6'd1;
    end

    wire [34:0] value_real_magnitude = value_real[33] ? -value_real : value_real;
    wire [34:0] value_imag_magnitude = value_imag[33] ? -value_imag : value_imag;
    wire signed [6:0] round_shift = (token3_kind == KIND_TAPS) ? tap_shift : tap_shift - 7'sd4;

    // cross-product steps: s0 two taps a step, then every lag with k falling and c = 0, 1 at
    // each k, so that the first two terms of s_1 make up the tail cross term. s0 squares taps 4
    // and 5 of both components first, which leaves the tail powers in the partial sum.
    reg         step_first;
    reg         step_last;
    reg         step_capture;
    reg         step_tail;
    reg  [2:0]  step_lag;
    reg  [3:0]  step_lead;
    reg  [3:0]  step_partner;
    integer     term_lag;
    integer     term_k;
    integer     term_c;
    integer     term_number;
    integer     lead_index;
    integer     partner_index;

    always @(*) begin
        step_first = 1'b0;
        step_last = 1'b0;
        step_capture = 1'b0;
        step_tail = 1'b0;
        step_lag = 3'd0;
        step_lead = 4'd0;
        step_partner = 4'd0;
        lead_index = 0;
        partner_index = 0;
        for (term_k = 0; term_k < 6; term_k = term_k + 1)
            if (cross_step == term_k) begin
                step_first = (term_k == 0);
                step_last = (term_k == 5);
                step_tail = (term_k == 2);
                lead_index = (term_k < 2) ? 6 * term_k + 4 : (term_k < 4) ? 2 * term_k - 4 : 2 * term_k - 2;
                partner_index = lead_index + 1;
                step_lead = lead_index[3:0];
                step_partner = partner_index[3:0];
            end
        term_number = 6;
        for (term_lag = 1; term_lag < 6; term_lag = term_lag + 1)
            for (term_k = 5 - term_lag; term_k >= 0; term_k = term_k - 1)
                for (term_c = 0; term_c < 2; term_c = term_c + 1) begin
                    if (cross_step == term_number) begin
                        step_first = (term_k == 5 - term_lag) && (term_c == 0);
                        step_last = (term_k == 0) && (term_c == 1);
                        step_capture = (term_number == 8);
                        lead_index = 6 * term_c + term_k;
                        partner_index = lead_index + term_lag;
                        step_lag = term_lag[2:0];
                        step_lead = lead_index[3:0];
                        step_partner = partner_index[3:0];
                    end
                    term_number = term_number + 1;
                end
    end

    // the taps are read straight from g_work, which holds until the next tap pass
    function [17:0] g_tap(input [215:0] taps, input [3:0] index);
        integer position;
        begin
            g_tap = 18'd0;
            for (position = 0; position < 12; position = position + 1)
                if (index == position)
                    g_tap = taps[18 * position +: 18];
        end
    endfunction

    reg         term_square;
    reg         term_first;
    reg         term_capture;
    reg         term_tail;
    reg  [17:0] lead_tap;
    reg  [17:0] partner_tap;
    reg signed [21:0] cross_real;
    reg signed [21:0] cross_imag;
    reg  [20:0] s0_held;
    reg signed [21:0] s1_real;
    reg signed [21:0] s1_imag;
    reg signed [21:0] s2_real;
    reg signed [21:0] s2_imag;
    reg signed [20:0] s3_real;
    reg signed [20:0] s3_imag;
    reg signed [20:0] s4_real;
    reg signed [20:0] s4_imag;
    reg signed [19:0] s5_real;
    reg signed [19:0] s5_imag;

    // one complex multiply-accumulate. for s0 the four products square the parts of two taps
    wire signed [8:0]  lead_real = lead_tap[8:0];
    wire signed [8:0]  lead_imag = lead_tap[17:9];
    wire signed [8:0]  partner_real = partner_tap[8:0];
    wire signed [8:0]  partner_imag = partner_tap[17:9];
    wire signed [17:0] cross_product_0 = lead_real * (term_square ? lead_real : partner_real);
    wire signed [17:0] cross_product_1 = lead_imag * (term_square ? lead_imag : partner_imag);
    wire signed [17:0] cross_product_2 = partner_imag * (term_square ? partner_imag : lead_real);
    wire signed [17:0] cross_product_3 = partner_real * (term_square ? partner_real : lead_imag);
    wire signed [21:0] cross_base_real = term_first ? 22'sd0 : cross_real;
    wire signed [21:0] cross_base_imag = term_first ? 22'sd0 : cross_imag;
    wire signed [21:0] cross_term_3 = term_square ? cross_product_3 : -cross_product_3;
    wire        [20:0] s0_sum = cross_real[20:0] + cross_imag[20:0];

    // r = max(0, bitlen(s0) - 9)
    reg  [4:0]  s0_length;

    always @(*) begin
        s0_length = 5'd0;
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1)
            if (s0_sum[bit_index])
                s0_length = bit_index[4:0] + 5'd1;
    end

    // words are written through constant selects. yosys turns a variable select on the left
    // into a part-select with a negative base, which verilator reads as base 0.
    wire [31:0] g_position = 6 * token4_phase + token4_item[4:1];
    integer     position;

    assign whitened_valid = (state == OFFER) && !pipeline_busy;
    assign whitened_g = g_work;
    assign whitened_tag = tag_work;
    assign z_valid = write_valid;
    assign z_address = write_address;
    assign z_word = write_word;

    assign products[45:0] = {23'd0, 2'd0, s0_held};
    assign products[91:46] = {{1{s1_imag[21]}}, s1_imag, {1{s1_real[21]}}, s1_real};
    assign products[137:92] = {{1{s2_imag[21]}}, s2_imag, {1{s2_real[21]}}, s2_real};
    assign products[183:138] = {{2{s3_imag[20]}}, s3_imag, {2{s3_real[20]}}, s3_real};
    assign products[229:184] = {{2{s4_imag[20]}}, s4_imag, {2{s4_real[20]}}, s4_real};
    assign products[275:230] = {{3{s5_imag[19]}}, s5_imag, {3{s5_real[19]}}, s5_real};

    always @(posedge datapath_clk) begin
        if (state == PEAK && cycle == 9'd0) begin
            tag_work <= factor_tag;
            peak_bits <= 35'd0;
        end

        if (latch) begin
            if (state == SAMPLES) begin
                current_0_real <= raw_read_data[11:0];
                current_0_imag <= raw_read_data[23:12];
                current_1_real <= raw_read_data[35:24];
                current_1_imag <= raw_read_data[47:36];
                if (latch_item == 8'd0) begin
                    previous_0_real <= 12'd0;
                    previous_0_imag <= 12'd0;
                    previous_1_real <= 12'd0;
                    previous_1_imag <= 12'd0;
                end else begin
                    previous_0_real <= current_0_real;
                    previous_0_imag <= current_0_imag;
                    previous_1_real <= current_1_real;
                    previous_1_imag <= current_1_imag;
                end
            end else begin
                // the previous tap is the item two latches back, carried here rather than selected
                current_0_real <= tap_byte(factor_taps, 2'd0, latch_item[3:0]);
                current_0_imag <= tap_byte(factor_taps, 2'd1, latch_item[3:0]);
                current_1_real <= tap_byte(factor_taps, 2'd2, latch_item[3:0]);
                current_1_imag <= tap_byte(factor_taps, 2'd3, latch_item[3:0]);
                earlier_0_real <= current_0_real[8:0];
                earlier_0_imag <= current_0_imag[8:0];
                earlier_1_real <= current_1_real[8:0];
                earlier_1_imag <= current_1_imag[8:0];
                if (latch_item < 8'd2) begin
                    previous_0_real <= 12'd0;
                    previous_0_imag <= 12'd0;
                    previous_1_real <= 12'd0;
                    previous_1_imag <= 12'd0;
                end else begin
                    previous_0_real <= {{3{earlier_0_real[8]}}, earlier_0_real};
                    previous_0_imag <= {{3{earlier_0_imag[8]}}, earlier_0_imag};
                    previous_1_real <= {{3{earlier_1_real[8]}}, earlier_1_real};
                    previous_1_imag <= {{3{earlier_1_imag[8]}}, earlier_1_imag};
                end
            end
        end

        // third multiplier
        z_product_0 <= g_z_first * $signed(current_0_real);
        z_product_2 <= g_z_first * $signed(current_0_imag);
        z_product_1 <= g_z_second * z_operand_1;
        z_product_3 <= g_z_second * z_operand_3;

        // sum of the products of one component
        if (token1_phase) begin
            sum_real <= x_real + y_real + z_product_0 - z_product_1 + hold_real;
            sum_imag <= x_imag + y_imag + z_product_2 + z_product_3 + hold_imag;
        end else begin
            sum_real <= x_real + y_real + z_product_0;
            sum_imag <= x_imag + y_imag + z_product_2;
            hold_real <= z_product_1;
            hold_imag <= z_product_3;
        end

        // taps: join the low and high byte passes
        sum_real_delay_1 <= sum_real[26:0];
        sum_imag_delay_1 <= sum_imag[26:0];
        sum_real_delay_2 <= sum_real_delay_1;
        sum_imag_delay_2 <= sum_imag_delay_1;
        if (token2_kind == KIND_SAMPLES) begin
            value_real <= sum_real;
            value_imag <= sum_imag;
        end else begin
            value_real <= (sum_real <<< 8) + sum_real_delay_2;
            value_imag <= (sum_imag <<< 8) + sum_imag_delay_2;
        end

        // peak, rounding
        if (token3_valid && token3_kind == KIND_PEAK)
            peak_bits <= peak_bits | value_real_magnitude | value_imag_magnitude;
        if (state == GAP)
            tap_shift <= (peak_length == 6'd0) ? 7'sd0 : $signed({1'b0, peak_length}) - 7'sd8;
        round_real <= rounded(value_real, round_shift, token3_kind == KIND_TAPS);
        round_imag <= rounded(value_imag, round_shift, token3_kind == KIND_TAPS);

        // g and W words
        if (token4_valid && token4_kind == KIND_TAPS)
            for (position = 0; position < 12; position = position + 1)
                if (g_position == position)
                    g_work[18 * position +: 18] <= {round_imag[8:0], round_real[8:0]};
        if (token4_valid && token4_kind == KIND_SAMPLES) begin
            if (!token4_phase) begin
                z0_real <= round_real;
                z0_imag <= round_imag;
            end else begin
                write_address <= (token4_item < 8'd66) ? 8'd65 - token4_item : token4_item + 8'd61;
                write_data <= {round_imag, round_real, z0_imag, z0_real};
            end
        end

        // s accumulation
        if (cross_issue) begin
            term_square <= (step_lag == 3'd0);
            term_first <= step_first;
            term_last <= step_last;
            term_capture <= step_capture;
            term_tail <= step_tail;
            term_lag_held <= step_lag;
            lead_tap <= g_tap(g_work, step_lead);
            partner_tap <= g_tap(g_work, step_partner);
        end
        if (term_valid) begin
            cross_real <= cross_base_real + cross_product_0 + cross_product_1;
            cross_imag <= cross_base_imag + cross_product_2 + cross_term_3;
        end
        if (term_valid && term_capture)
            products_cross <= {cross_imag[19:0], cross_real[19:0]};
        if (term_valid && term_tail)
            products_tail <= {cross_imag[18:0], cross_real[18:0]};
        cross_done_lag <= term_lag_held;
        if (cross_done)
            case (cross_done_lag)
                3'd0: begin
                    s0_held <= s0_sum;
                    products_shift <= (s0_length > 5'd9) ? s0_length - 5'd9 : 5'd0;
                end
                3'd1: begin
                    s1_real <= cross_real;
                    s1_imag <= cross_imag;
                end
                3'd2: begin
                    s2_real <= cross_real;
                    s2_imag <= cross_imag;
                end
                3'd3: begin
                    s3_real <= cross_real[20:0];
                    s3_imag <= cross_imag[20:0];
                end
                3'd4: begin
                    s4_real <= cross_real[20:0];
                    s4_imag <= cross_imag[20:0];
                end
                default: begin
                    s5_real <= cross_real[19:0];
                    s5_imag <= cross_imag[19:0];
                end
            endcase
    end

endmodule
