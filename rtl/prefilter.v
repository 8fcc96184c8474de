module prefilter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         whitened_valid,
    output wire         whitened_ready,
    input  wire [215:0] whitened_g,
    input  wire [11:0]  whitened_tag,
    input  wire [5:0]   products_valid,
    input  wire [4:0]   products_shift,
    input  wire         z_valid,
    input  wire [7:0]   z_address,
    input  wire [63:0]  z_word,
    output reg          stream_write_request,
    output reg  [7:0]   stream_write_address,
    output reg  [63:0]  stream_write_data,
    input  wire         stream_write_grant,
    output wire         stream_busy,
    input  wire         samples_done,
    output reg          filter_enable,
    output reg          filter_write,
    output reg  [7:0]   filter_address,
    output wire [63:0]  filter_data,
    input  wire [63:0]  w_read_data,

    output reg          engine_start,
    output reg          engine_filter,
    input  wire         engine_front_done,
    input  wire         engine_done,
    input  wire         engine_rows_ready,
    input  wire [23:0]  engine_gain,
    input  wire [143:0] engine_end_gains,
    input  wire         engine_result_valid,
    input  wire [4:0]   engine_result_target,
    input  wire [2:0]   engine_result_row,
    input  wire [63:0]  engine_result,

    output reg          burst_valid,
    input  wire         burst_done,
    output reg  [11:0]  burst_tag,
    output reg  [263:0] burst_taps,
    output reg          end_tap_write,
    output reg  [2:0]   end_tap_row,
    output reg  [2:0]   end_tap_index,
    output reg  [43:0]  end_tap_value
);

    // unit states
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] FRONT = 2'd1;
    localparam [1:0] FILTER = 2'd2;


    // stream destinations of Y
    localparam [1:0] TO_NONE = 2'd0;
    localparam [1:0] TO_MEMORY = 2'd1;
    localparam [1:0] TO_LEFT_EDGE = 2'd2;

    localparam [7:0] LAST_SLOT = 8'd127;
    localparam [7:0] RIGHT_SLOT = 8'd70;
    localparam [8:0] LAST_TICK = 9'd264;
    localparam [8:0] HOLD_TICK = 9'd139;

    // results of the factorizer's engine jobs
    localparam [4:0] TO_BETA = 5'd1;
    localparam [4:0] TO_GAIN = 5'd6;
    localparam [4:0] TO_TAP = 5'd7;

    function [14:0] saturated15(input signed [31:0] value);
        begin
            if (value > 32'sd16383)
                saturated15 = 15'h3fff;
            else if (value < -32'sd16384)
                saturated15 = 15'h4000;
            else
                saturated15 = value[14:0];
        end
    endfunction

    // phi = sat11(rnd(f, 12)), of f or of its negation
    function [10:0] tap_value(input signed [23:0] value, input negate);
        reg signed [24:0] widened;
        reg signed [24:0] result;
        begin
            widened = negate ? -$signed({value[23], value}) : $signed({value[23], value});
            result = (widened + 25'sd2047 + $signed({24'd0, ~widened[24]})) >>> 12;
            if (result > 25'sd1023)
                tap_value = 11'h3ff;
            else if (result < -25'sd1024)
                tap_value = 11'h400;
            else
                tap_value = result[10:0];
        end
    endfunction

    // rnd(46341 v, 16), the part of a tap turned by 45 degrees
    function [10:0] rotation(input signed [11:0] value);
        reg signed [28:0] product;
        reg signed [28:0] result;
        begin
            product = value * 29'sd46341;
            result = (product + 29'sd32767 + $signed({28'd0, ~product[28]})) >>> 16;
            rotation = result[10:0];
        end
    endfunction

    // Yhat = sat18(rnd(Y, r - 3)), formed as rnd(8 Y, r) for r = 0 .. 12
    function [17:0] normalized(input signed [23:0] value, input [4:0] shift);
        reg signed [26:0] widened;
        reg signed [26:0] bias;
        reg signed [26:0] result;
        begin
            widened = {value, 3'd0};
            if (shift == 5'd0)
                bias = 27'sd0;
            else
                bias = (27'sd1 <<< (shift - 5'd1)) - $signed({26'd0, value[23]});
            result = (widened + bias) >>> shift;
            if (result > 27'sd131071)
                normalized = 18'h1ffff;
            else if (result < -27'sd131072)
                normalized = 18'h20000;
            else
                normalized = result[17:0];
        end
    endfunction

    // u = sat13(rnd(x, 19))
    function [12:0] filtered(input signed [42:0] value);
        reg signed [42:0] result;
        begin
            result = (value + 43'sd262143 + $signed({42'd0, ~value[42]})) >>> 19;
            if (result > 43'sd4095)
                filtered = 13'h0fff;
            else if (result < -43'sd4096)
                filtered = 13'h1000;
            else
                filtered = result[12:0];
        end
    endfunction

    reg  [1:0]  state;
    reg         samples_seen;
    reg         stream_done;
    reg         edges_done;
    wire        datapath_clk;

    assign whitened_ready = (state == IDLE);
    wire   accept = whitened_valid && whitened_ready;

    assign stream_busy = (state == FRONT) && !(stream_done && !stream_write_request);

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(state != IDLE || accept),
        .test_mode(test_mode),
        .gated_clk(datapath_clk)
    );

    // matched filter over the whitened stream
    reg         event_valid;
    reg  [1:0]  event_target;
    reg  [7:0]  event_index;
    reg         product0_valid;
    reg  [1:0]  product0_target;
    reg  [7:0]  product0_index;
    reg         product1_valid;
    reg  [1:0]  product1_target;
    reg  [7:0]  product1_index;
    reg         product2_valid;
    reg  [1:0]  product2_target;
    reg  [7:0]  product2_index;
    reg         product3_valid;
    reg  [1:0]  product3_target;
    reg  [7:0]  product3_index;
    reg  [3:0]  flush_count;
    reg         flush_wait;

    reg  [43:0] window [0:5];
    reg signed [20:0] product_real [3:5];
    reg signed [20:0] product_imag [3:5];
    reg signed [22:0] partial_real;
    reg signed [22:0] partial_imag;
    reg signed [23:0] left_edge_real [0:4];
    reg signed [23:0] left_edge_imag [0:4];

    // taps 0 .. 2 of the matched filter run on the recursion's units, idle until the filter pass
    reg signed [28:0] pair_a_real;
    reg signed [28:0] pair_a_imag;
    reg signed [28:0] pair_b_real;
    reg signed [28:0] pair_b_imag;
    reg signed [20:0] near_real;
    reg signed [20:0] near_imag;

    wire        flush_event = (state == FRONT) && (flush_count != 4'd0) && !flush_wait;
    wire [3:0]  flush_number = 4'd2 - flush_count;
    wire        stream_event = z_valid || flush_event;
    wire        first_sample = z_valid && (z_address == 8'd65 || z_address == 8'd128);

    // destination of Y(n), n = m - 5, for the sample m at this address
    reg  [1:0]  arriving_target;
    reg  [7:0]  arriving_index;

    always @(*) begin
        arriving_target = TO_NONE;
        arriving_index = 8'd0;
        if (flush_event) begin
            arriving_target = TO_MEMORY;
            arriving_index = 8'd250 + {4'd0, flush_number};
        end else if (z_address < 8'd61) begin
            arriving_target = TO_MEMORY;
            arriving_index = z_address + 8'd66;
        end else if (z_address < 8'd66) begin
            arriving_target = TO_LEFT_EDGE;
            arriving_index = 8'd65 - z_address;
        end else if (z_address >= 8'd133) begin
            arriving_target = TO_MEMORY;
            arriving_index = z_address + 8'd61;
        end
    end

    // the tail symbols' response comes off z(145) to z(147), at addresses 186 to 188, as the sum of
    // g_c,d over d = 0 .. m - 145
    wire        tail_arriving = z_address >= 8'd186;
    wire [1:0]  tail_last = z_address[1:0] - 2'd2;
    reg  [43:0] observed;
    reg signed [12:0] observed_part;
    integer     part;
    integer     tail_tap;

    always @(*) begin
        for (part = 0; part < 4; part = part + 1) begin
            observed_part = $signed(z_word[16 * part +: 11]);
            for (tail_tap = 0; tail_tap < 3; tail_tap = tail_tap + 1)
                if (tail_tap <= tail_last)
                    observed_part = observed_part -
                        $signed(whitened_g[18 * (6 * (part / 2) + tail_tap) + 9 * (part % 2) +: 9]);
            if (observed_part > 13'sd1023)
                observed[11 * part +: 11] = 11'h3ff;
            else if (observed_part < -13'sd1024)
                observed[11 * part +: 11] = 11'h400;
            else
                observed[11 * part +: 11] = observed_part[10:0];
        end
    end

    wire [43:0] arriving_sample = flush_event ? 44'd0 :
                                  tail_arriving ? observed :
                                  {z_word[58:48], z_word[42:32], z_word[26:16], z_word[10:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_target <= TO_NONE;
            event_index <= 8'd0;
            product0_valid <= 1'b0;
            product0_target <= TO_NONE;
            product0_index <= 8'd0;
            product1_valid <= 1'b0;
            product1_target <= TO_NONE;
            product1_index <= 8'd0;
            product2_valid <= 1'b0;
            product2_target <= TO_NONE;
            product2_index <= 8'd0;
            product3_valid <= 1'b0;
            product3_target <= TO_NONE;
            product3_index <= 8'd0;
            flush_count <= 4'd0;
            flush_wait <= 1'b0;
            stream_done <= 1'b0;
            stream_write_request <= 1'b0;
        end else begin
            event_valid <= stream_event && (state == FRONT);
            event_target <= arriving_target;
            event_index <= arriving_index;
            product0_valid <= event_valid;
            product0_target <= event_target;
            product0_index <= event_index;
            product1_valid <= product0_valid;
            product1_target <= product0_target;
            product1_index <= product0_index;
            product2_valid <= product1_valid;
            product2_target <= product1_target;
            product2_index <= product1_index;
            product3_valid <= product2_valid;
            product3_target <= product2_target;
            product3_index <= product2_index;

            // two zero samples past z(147), two cycles apart
            flush_wait <= flush_event;
            if (accept) begin
                flush_count <= 4'd0;
                stream_done <= 1'b0;
            end else if (z_valid && z_address == 8'd188) begin
                flush_count <= 4'd2;
                flush_wait <= 1'b1;
            end else if (flush_event) begin
                flush_count <= flush_count - 4'd1;
            end
            if (product3_valid && product3_target == TO_MEMORY && product3_index == 8'd251)
                stream_done <= 1'b1;

            if (product3_valid && product3_target == TO_MEMORY)
                stream_write_request <= 1'b1;
            else if (stream_write_grant)
                stream_write_request <= 1'b0;
        end
    end

    // a product part is at most 2 x 256 x 1024, so six of them fit 23 bits and the twelve of Y 24
    reg signed [22:0] tap_sum_real;
    reg signed [22:0] tap_sum_imag;
    wire signed [23:0] stream_real = partial_real + tap_sum_real;
    wire signed [23:0] stream_imag = partial_imag + tap_sum_imag;

    integer tap;
    reg  [43:0] next_window [0:5];
    reg  [21:0] tap_z [0:5];
    reg  [17:0] tap_g [0:5];
    reg signed [11:0] z_sum [3:5];
    reg signed [9:0]  g_sum [3:5];
    reg signed [9:0]  g_difference [3:5];
    reg signed [20:0] common [3:5];
    reg signed [20:0] shared_product [3:5];
    reg signed [19:0] imag_cross_product [3:5];
    reg signed [20:0] real_cross_product [3:5];

    // operands of the next cycle: component 0 of a new window, else component 1
    reg  [21:0] next_z [0:5];
    reg  [17:0] next_g [0:5];

    integer operand;

    always @(*)
        for (operand = 0; operand < 6; operand = operand + 1) begin
            next_z[operand] = stream_event ? next_window[operand][21:0] : window[operand][43:22];
            next_g[operand] = stream_event ? whitened_g[18 * operand +: 18] : whitened_g[18 * (operand + 6) +: 18];
        end

    integer shared;

    always @(*)
        for (shared = 3; shared < 6; shared = shared + 1)
            common[shared] = $signed(tap_g[shared][8:0]) * z_sum[shared];

    integer shifted_tap;

    always @(*) begin
        for (shifted_tap = 0; shifted_tap < 5; shifted_tap = shifted_tap + 1)
            next_window[shifted_tap] = first_sample ? 44'd0 : window[shifted_tap + 1];
        next_window[5] = arriving_sample;
    end

    always @(posedge datapath_clk) begin
        if (stream_event)
            for (tap = 0; tap < 6; tap = tap + 1)
                window[tap] <= next_window[tap];

        // conj(g_c,k) z_c(n + k), component 0 then component 1, with the operands chosen a cycle ahead
        for (tap = 0; tap < 6; tap = tap + 1) begin
            tap_z[tap] <= next_z[tap];
            tap_g[tap] <= next_g[tap];
        end
        // taps 3 .. 5 in three products: g_re (z_re + z_im), z_im (g_re - g_im), z_re (g_re + g_im)
        for (tap = 3; tap < 6; tap = tap + 1) begin
            z_sum[tap] <= $signed(next_z[tap][10:0]) + $signed(next_z[tap][21:11]);
            g_sum[tap] <= $signed(next_g[tap][8:0]) + $signed(next_g[tap][17:9]);
            g_difference[tap] <= $signed(next_g[tap][8:0]) - $signed(next_g[tap][17:9]);
            shared_product[tap] <= common[tap];
            imag_cross_product[tap] <= $signed(tap_z[tap][21:11]) * g_difference[tap];
            real_cross_product[tap] <= $signed(tap_z[tap][10:0]) * g_sum[tap];
            product_real[tap] <= shared_product[tap] - imag_cross_product[tap];
            product_imag[tap] <= shared_product[tap] - real_cross_product[tap];
        end
        tap_sum_real <= $signed(pair_a_real[22:0]) + $signed(pair_b_real[22:0]) + near_real +
                        product_real[3] + product_real[4] + product_real[5];
        tap_sum_imag <= $signed(pair_a_imag[22:0]) + $signed(pair_b_imag[22:0]) + near_imag +
                        product_imag[3] + product_imag[4] + product_imag[5];
        partial_real <= tap_sum_real;
        partial_imag <= tap_sum_imag;

        if (product3_valid) begin
            stream_write_address <= product3_index;
            stream_write_data <= {16'd0, stream_imag, stream_real};
            for (tap = 0; tap < 5; tap = tap + 1)
                if (product3_target == TO_LEFT_EDGE && product3_index == tap) begin
                    left_edge_real[tap] <= stream_real;
                    left_edge_imag[tap] <= stream_imag;
                end
        end
    end



    integer     index;

    // r of the burst, with s0
    reg         shifted;
    reg  [4:0]  shift_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shifted <= 1'b0;
        else if (accept)
            shifted <= 1'b0;
        else if (products_valid[0] && state != IDLE)
            shifted <= 1'b1;
    end

    always @(posedge datapath_clk)
        if (products_valid[0] && !shifted)
            shift_held <= products_shift;

    // recursive coefficients: the stationary row's, and those of end rows 144 - q
    reg  [14:0] beta_real [1:5];
    reg  [14:0] beta_imag [1:5];

    // unit control
    reg  [8:0]  tick;
    wire        filter_start = (state == FRONT) && samples_seen && engine_front_done && stream_done;
    wire        filter_end = (state == FILTER) && (tick >= LAST_TICK) && edges_done;

    // The right half starts once the engine has passed its mark, after which every end root and
    // coefficient still to come is written before the recursion reads it; its timing from there on
    // does not depend on the pass.
    wire        hold = (tick == HOLD_TICK) && !engine_rows_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            samples_seen <= 1'b0;
            tick <= 9'd0;
            burst_valid <= 1'b0;
            engine_start <= 1'b0;
            engine_filter <= 1'b0;
        end else begin
            engine_start <= accept;
            engine_filter <= filter_start || (engine_filter && !filter_end);
            if (burst_done)
                burst_valid <= 1'b0;
            case (state)
                IDLE: begin
                    samples_seen <= 1'b0;
                    if (accept)
                        state <= FRONT;
                end
                FRONT: begin
                    tick <= 9'd0;
                    if (samples_done)
                        samples_seen <= 1'b1;
                    if (filter_start)
                        state <= FILTER;
                end
                FILTER: begin
                    if (tick != LAST_TICK && !hold)
                        tick <= tick + 9'd1;
                    if (filter_end) begin
                        state <= IDLE;
                        burst_valid <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // slots: left half n = -5 up to 60 in slots 0 .. 65, right half n = 144 down to 87 in slots
    // 70 .. 127, one every two ticks. Slot j reads Y at tick 2j, takes it at 2j + 4, forms Yhat at
    // 2j + 5, multiplies at 2j + 6 and 2j + 7, and has u at the end of 2j + 8; the write goes out at
    // 2j + 10. Reads leave on odd and writes on even cycles. Slots 66 to 69 carry zeros and clear the
    // history, and the pass may hold at tick 139, where only they are in flight.
    function slot_left(input [7:0] slot);
        begin
            slot_left = (slot < 8'd66);
        end
    endfunction

    function slot_gap(input [7:0] slot);
        begin
            slot_gap = (slot >= 8'd66) && (slot < RIGHT_SLOT);
        end
    endfunction

    function [6:0] slot_position(input [7:0] slot);
        begin
            if (slot_left(slot))
                slot_position = slot[6:0];
            else if (slot_gap(slot))
                slot_position = 7'd0;
            else
                slot_position = slot[6:0] - 7'd70;
        end
    endfunction

    // Y(-5 .. -1) were kept in registers by the stream, and u(-5 .. -1) only feed the recursion
    function slot_edge(input [7:0] slot);
        begin
            slot_edge = (slot < 8'd5);
        end
    endfunction

    function slot_stored(input [7:0] slot);
        begin
            slot_stored = !slot_edge(slot) && !slot_gap(slot);
        end
    endfunction

    function [7:0] slot_address(input [7:0] slot);
        begin
            slot_address = slot_left(slot) ? 8'd131 - slot : 8'd65 - slot;
        end
    endfunction

    wire        filtering = (state == FILTER);
    wire [7:0]  read_slot = tick[8:1];
    wire        read_tick = filtering && !tick[0] && (read_slot <= LAST_SLOT);
    wire [8:0]  write_offset = tick - 9'd9;
    wire [7:0]  write_slot = write_offset[8:1];
    wire        write_tick = filtering && tick[0] && (tick >= 9'd9) && (write_slot <= LAST_SLOT);
    wire [8:0]  fetch_offset = tick - 9'd4;
    wire [7:0]  fetch_slot = fetch_offset[8:1];
    wire        fetch_tick = filtering && !tick[0] && (tick >= 9'd4) && (fetch_slot <= LAST_SLOT);
    wire        finish_tick = filtering && !tick[0] && (tick >= 9'd8) && (tick <= 9'd262);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_enable <= 1'b0;
            filter_write <= 1'b0;
            filter_address <= 8'd0;
        end else begin
            filter_enable <= (read_tick && slot_stored(read_slot)) || (write_tick && slot_stored(write_slot));
            filter_write <= write_tick;
            filter_address <= write_tick ? slot_address(write_slot) : slot_address(read_slot);
        end
    end

    // Y of the slot, from the buffer or the edge registers
    reg  [11:0] tag;
    reg  [47:0] fetched;
    reg  [47:0] edge_y;
    wire [2:0]  edge_index = fetch_slot[2:0];

    integer edge_entry;

    always @(*) begin
        edge_y = 48'd0;
        for (edge_entry = 0; edge_entry < 5; edge_entry = edge_entry + 1)
            if (edge_index == edge_entry)
                edge_y = {left_edge_imag[edge_entry], left_edge_real[edge_entry]};
    end

    // recursion: u(n) = sat13(rnd(Yhat(n) y5 - 256 sum beta_k u(n -+ k), 19)), conj(beta) on the left.
    // Slot j has beta_4 u and beta_5 u on the pair units at tick 2j + 4, beta_2 u and beta_3 u at
    // 2j + 5, Yhat y5 on the near unit at 2j + 6 and beta_1 u at 2j + 7, and u at the end of 2j + 8.
    // The pair units take two cycles a product and the near unit one, because beta_1 u closes the
    // loop through u(n - 1). A term whose u lies before the half has its beta taken out, and the
    // history is cleared at the start of the pass, so that no unknown value enters a product.
    reg signed [12:0] history_real [1:4];
    reg signed [12:0] history_imag [1:4];

    assign filter_data = {38'd0, history_imag[1], history_real[1]};

    wire [8:0]  next_tick = !filtering ? 9'd0 : hold ? tick : tick + 9'd1;
    wire [8:0]  next_offset = next_tick - 9'd6;
    wire [7:0]  next_slot = next_offset[8:1];
    wire [6:0]  next_position = slot_position(next_slot);
    wire [8:0]  pair_offset = next_tick - 9'd4;
    wire [7:0]  pair_slot = pair_offset[8:1];
    wire [6:0]  pair_position = slot_position(pair_slot);
    wire        next_filtering = filter_start || (filtering && !filter_end);

    function [25:0] stream_u(input [21:0] z);
        begin
            stream_u = {{2{z[21]}}, z[21:11], {2{z[10]}}, z[10:0]};
        end
    endfunction

    function [29:0] stream_beta(input [17:0] g);
        begin
            stream_beta = {{6{g[17]}}, g[17:9], {6{g[8]}}, g[8:0]};
        end
    endfunction

    // coefficient k of a slot, none before the half's start
    function [29:0] coefficient(input [2:0] k, input [6:0] position, input left, input [29:0] stationary,
                                input [179:0] ends);
        reg [6:0] row;
        begin
            row = position - {4'd0, k};
            coefficient = 30'd0;
            if (position >= {4'd0, k}) begin
                if (left || row >= 7'd6)
                    coefficient = stationary;
                else
                    case (row[2:0])
                        3'd0: coefficient = ends[29:0];
                        3'd1: coefficient = ends[59:30];
                        3'd2: coefficient = ends[89:60];
                        3'd3: coefficient = ends[119:90];
                        3'd4: coefficient = ends[149:120];
                        default: coefficient = ends[179:150];
                    endcase
            end
        end
    endfunction

    // stationary and end coefficients
    wire [149:0] stationary_coefficients;
    wire [899:0] end_coefficients;

    genvar term;
    genvar end_row;
    generate
        for (term = 1; term < 6; term = term + 1) begin : coefficients
            assign stationary_coefficients[30 * (term - 1) +: 30] = {beta_imag[term], beta_real[term]};
        end
    endgenerate

    // pair unit operands, a cycle ahead; the pair a unit takes u(n - 2) straight from the history
    reg  [25:0] pair_a_u;
    reg  [25:0] pair_b_u;
    reg  [29:0] pair_a_beta;
    reg  [29:0] pair_b_beta;
    reg         pair_a_live;
    reg         pair_left;

    always @(posedge datapath_clk) begin
        pair_a_live <= next_filtering && next_tick[0];
        pair_left <= !next_filtering || slot_left(pair_slot);
        if (!next_filtering) begin
            pair_a_u <= stream_u(next_z[0]);
            pair_b_u <= stream_u(next_z[1]);
            pair_a_beta <= stream_beta(next_g[0]);
            pair_b_beta <= stream_beta(next_g[1]);
        end else if (next_tick[0]) begin
            pair_b_u <= {history_imag[1], history_real[1]};
            pair_a_beta <= coefficient(3'd2, pair_position, slot_left(pair_slot), stationary_coefficients[30 +: 30],
                                       end_coefficients[180 +: 180]);
            pair_b_beta <= coefficient(3'd3, pair_position, slot_left(pair_slot), stationary_coefficients[60 +: 30],
                                       end_coefficients[360 +: 180]);
        end else begin
            pair_a_u <= {history_imag[2], history_real[2]};
            pair_b_u <= {history_imag[3], history_real[3]};
            pair_a_beta <= coefficient(3'd4, pair_position, slot_left(pair_slot), stationary_coefficients[90 +: 30],
                                       end_coefficients[540 +: 180]);
            pair_b_beta <= coefficient(3'd5, pair_position, slot_left(pair_slot), stationary_coefficients[120 +: 30],
                                       end_coefficients[720 +: 180]);
        end
    end

    wire [25:0] pair_a_operand = pair_a_live ? {history_imag[1], history_real[1]} : pair_a_u;

    // four partial products a unit, then the complex sum, with the signs of conj(beta) on the left
    reg signed [27:0] pair_a_part [0:3];
    reg signed [27:0] pair_b_part [0:3];
    reg         pair_part_left;

    // near unit operands, a cycle ahead: Yhat against the two 12-bit halves of y5, or beta_1
    // against u(n - 1) straight from the history, or the stream's tap 2. Products 0 and 2 share
    // their first operand, as do products 1 and 3.
    reg signed [17:0] near_a [0:1];
    reg signed [12:0] near_b [0:3];
    reg         near_live;
    reg         near_left;
    reg signed [30:0] near_part [0:3];
    reg         near_part_left;
    reg signed [29:0] pair_sum_real;
    reg signed [29:0] pair_sum_imag;

    // y'_q for n = 144 - q, y_5 otherwise
    wire        next_end = !slot_left(next_slot) && !slot_gap(next_slot) && next_position < 7'd6;
    reg  [23:0] slot_gain;

    always @(*) begin
        case ({next_end, next_position[2:0]})
            4'b1000: slot_gain = engine_end_gains[23:0];
            4'b1001: slot_gain = engine_end_gains[47:24];
            4'b1010: slot_gain = engine_end_gains[71:48];
            4'b1011: slot_gain = engine_end_gains[95:72];
            4'b1100: slot_gain = engine_end_gains[119:96];
            4'b1101: slot_gain = engine_end_gains[143:120];
            default: slot_gain = engine_gain;
        endcase
    end
    wire signed [12:0] gain_high = $signed({1'b0, slot_gain[23:12]});
    wire signed [12:0] gain_low = $signed({1'b0, slot_gain[11:0]});
    wire        near_yhat_next = next_filtering && !next_tick[0];
    wire [29:0] near_beta_next = coefficient(3'd1, next_position, slot_left(next_slot), stationary_coefficients[0 +: 30],
                                             end_coefficients[0 +: 180]);
    wire signed [12:0] near_u_real = near_live ? history_real[1] : near_b[0];
    wire signed [12:0] near_u_imag = near_live ? history_imag[1] : near_b[1];

    integer part_index;

    always @(posedge datapath_clk) begin
        near_live <= next_filtering && next_tick[0];
        near_left <= !next_filtering || slot_left(next_slot);
        if (!next_filtering) begin
            near_a[0] <= $signed(next_g[2][8:0]);
            near_a[1] <= $signed(next_g[2][17:9]);
            near_b[0] <= $signed(next_z[2][10:0]);
            near_b[1] <= $signed(next_z[2][21:11]);
            near_b[2] <= $signed(next_z[2][21:11]);
            near_b[3] <= $signed(next_z[2][10:0]);
        end else if (near_yhat_next) begin
            near_a[0] <= normalized(fetched[23:0], shift_held);
            near_a[1] <= normalized(fetched[47:24], shift_held);
            near_b[0] <= gain_high;
            near_b[1] <= gain_high;
            near_b[2] <= gain_low;
            near_b[3] <= gain_low;
        end else begin
            near_a[0] <= $signed(near_beta_next[14:0]);
            near_a[1] <= $signed(near_beta_next[29:15]);
        end

        near_part[0] <= near_a[0] * near_u_real;
        near_part[1] <= near_a[1] * near_u_imag;
        near_part[2] <= near_a[0] * (near_live ? history_imag[1] : near_b[2]);
        near_part[3] <= near_a[1] * (near_live ? history_real[1] : near_b[3]);
        near_part_left <= near_left;
        near_real <= near_part[0] + near_part[1];
        near_imag <= near_part[2] - near_part[3];

        pair_a_part[0] <= $signed(pair_a_beta[14:0]) * $signed(pair_a_operand[12:0]);
        pair_a_part[1] <= $signed(pair_a_beta[29:15]) * $signed(pair_a_operand[25:13]);
        pair_a_part[2] <= $signed(pair_a_beta[14:0]) * $signed(pair_a_operand[25:13]);
        pair_a_part[3] <= $signed(pair_a_beta[29:15]) * $signed(pair_a_operand[12:0]);
        pair_b_part[0] <= $signed(pair_b_beta[14:0]) * $signed(pair_b_u[12:0]);
        pair_b_part[1] <= $signed(pair_b_beta[29:15]) * $signed(pair_b_u[25:13]);
        pair_b_part[2] <= $signed(pair_b_beta[14:0]) * $signed(pair_b_u[25:13]);
        pair_b_part[3] <= $signed(pair_b_beta[29:15]) * $signed(pair_b_u[12:0]);
        pair_part_left <= pair_left;
        pair_a_real <= pair_part_left ? pair_a_part[0] + pair_a_part[1] : pair_a_part[0] - pair_a_part[1];
        pair_a_imag <= pair_part_left ? pair_a_part[2] - pair_a_part[3] : pair_a_part[2] + pair_a_part[3];
        pair_b_real <= pair_part_left ? pair_b_part[0] + pair_b_part[1] : pair_b_part[0] - pair_b_part[1];
        pair_b_imag <= pair_part_left ? pair_b_part[2] - pair_b_part[3] : pair_b_part[2] + pair_b_part[3];
    end

    // Yhat y5 is within 2^40 and the beta terms within 2^37, so the sums fit 42 bits
    reg signed [41:0] slot_partial_real;
    reg signed [41:0] slot_partial_imag;

    wire signed [28:0] near_loop_real = near_part_left ? near_part[0] + near_part[1] : near_part[0] - near_part[1];
    wire signed [28:0] near_loop_imag = near_part_left ? near_part[2] - near_part[3] : near_part[2] + near_part[3];
    wire signed [41:0] output_real = slot_partial_real - (near_loop_real <<< 8);
    wire signed [41:0] output_imag = slot_partial_imag - (near_loop_imag <<< 8);

    always @(posedge datapath_clk) begin
        if (accept)
            tag <= whitened_tag;

        if (fetch_tick)
            fetched <= slot_edge(fetch_slot) ? edge_y : slot_gap(fetch_slot) ? 48'd0 : w_read_data[47:0];

        // beta_4 u + beta_5 u on even ticks, then Yhat y5 less the pair terms on odd ticks
        if (filtering && !tick[0]) begin
            pair_sum_real <= pair_a_real + pair_b_real;
            pair_sum_imag <= pair_a_imag + pair_b_imag;
        end
        if (filtering && tick[0]) begin
            slot_partial_real <= (near_part[0] <<< 12) + near_part[2] -
                                 ((pair_a_real + pair_b_real + pair_sum_real) <<< 8);
            slot_partial_imag <= (near_part[1] <<< 12) + near_part[3] -
                                 ((pair_a_imag + pair_b_imag + pair_sum_imag) <<< 8);
        end

        if (filter_start)
            for (index = 1; index < 5; index = index + 1) begin
                history_real[index] <= 13'sd0;
                history_imag[index] <= 13'sd0;
            end
        if (finish_tick) begin
            history_real[1] <= filtered(output_real);
            history_imag[1] <= filtered(output_imag);
            for (index = 2; index < 5; index = index + 1) begin
                history_real[index] <= history_real[index - 1];
                history_imag[index] <= history_imag[index - 1];
            end
        end
    end

    // edges done once the factorizer has ended the burst's last job
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            edges_done <= 1'b0;
        else if (accept)
            edges_done <= 1'b0;
        else if (engine_done && state != IDLE)
            edges_done <= 1'b1;
    end

    // coefficients, working state of the filter pass; the stationary row's are conjugated
    wire [4:0]  result_offset = engine_result_target - TO_BETA;
    wire signed [31:0] result_real = engine_result[31:0];
    wire signed [31:0] result_imag = engine_result[63:32];
    wire        result_end = engine_result_row != 3'd0;
    wire [2:0]  result_row = engine_result_row - 3'd1;

    always @(posedge datapath_clk)
        if (engine_result_valid && !result_end)
            for (index = 1; index < 6; index = index + 1)
                if (result_offset == index - 1) begin
                    beta_real[index] <= saturated15(result_real);
                    beta_imag[index] <= saturated15(-result_imag);
                end

    // each end coefficient is written once a burst, through a clock gate of its own
    genvar end_term;
    generate
        for (end_row = 0; end_row < 6; end_row = end_row + 1) begin : end_rows
            for (end_term = 1; end_term < 6; end_term = end_term + 1) begin : end_terms
                wire term_clk;
                reg  [14:0] end_beta_real;
                reg  [14:0] end_beta_imag;

                clock_gate u_term_clock_gate (
                    .clk(clk),
                    .enable(engine_result_valid && result_end && result_row == end_row &&
                            result_offset == end_term - 1),
                    .test_mode(test_mode),
                    .gated_clk(term_clk)
                );

                always @(posedge term_clk) begin
                    end_beta_real <= saturated15(result_real);
                    end_beta_imag <= saturated15(result_imag);
                end

                assign end_coefficients[180 * (end_term - 1) + 30 * end_row +: 30] = {end_beta_imag, end_beta_real};
            end
        end
    endgenerate

    // per-burst outputs, written only in the filter pass, which starts after the last burst_done.
    // An end row's taps are conj(C), and each tap is turned by 45 degrees a cycle after its phi. The
    // end rows' taps go to the trellis's own registers, with the turned tap beside phi.
    wire [4:0]  tap_offset = engine_result_target - TO_GAIN;
    wire        tap_write = engine_result_valid && engine_result_target >= TO_GAIN && engine_result_target <= TO_TAP + 5'd4;
    wire [10:0] phi_real = tap_value(result_real[23:0], 1'b0);
    wire [10:0] phi_imag = (engine_result_target == TO_GAIN) ? 11'd0 : tap_value(result_imag[23:0], result_end);

    reg         turn_valid;
    reg  [2:0]  turn_row;
    reg  [2:0]  turn_tap;
    reg  [21:0] turn_phi;

    wire signed [11:0] turn_difference = $signed(turn_phi[10:0]) - $signed(turn_phi[21:11]);
    wire signed [11:0] turn_sum = $signed(turn_phi[10:0]) + $signed(turn_phi[21:11]);
    wire [21:0] turned = {rotation(turn_sum), rotation(turn_difference)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_valid <= 1'b0;
            end_tap_write <= 1'b0;
        end else begin
            turn_valid <= tap_write;
            end_tap_write <= turn_valid && turn_row != 3'd0;
        end
    end

    always @(posedge datapath_clk) begin
        if (filter_start)
            burst_tag <= tag;
        if (tap_write) begin
            turn_row <= engine_result_row;
            turn_tap <= tap_offset[2:0];
            turn_phi <= {phi_imag, phi_real};
        end
        for (index = 0; index < 6; index = index + 1) begin
            if (tap_write && !result_end && tap_offset == index)
                burst_taps[44 * index +: 22] <= {phi_imag, phi_real};
            if (turn_valid && turn_row == 3'd0 && turn_tap == index)
                burst_taps[44 * index + 22 +: 22] <= turned;
        end
        if (turn_valid) begin
            end_tap_row <= turn_row - 3'd1;
            end_tap_index <= turn_tap;
            end_tap_value <= {turned, turn_phi};
        end
    end

endmodule
