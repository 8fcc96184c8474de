module state_unit #(
    parameter index = 0,
    parameter states = 4
) (
    input  wire                     clk,
    input  wire                     gmsk,

    // metric stage
    input  wire                     metric_left,
    input  wire                     metric_start,
    input  wire                     metric_tail,
    input  wire [11:0]              training,
    input  wire [27:0]              sample,
    input  wire [175:0]             older_taps,
    input  wire [47:0]              offsets,
    input  wire [47:0]              offsets_mirror,
    input  wire                     next_left,

    // select stage
    input  wire                     select_left,
    input  wire [43:0]              select_tap,
    input  wire                     start_choice,
    input  wire                     start_open,
    input  wire [196 * states - 1:0] bundles,
    output reg  [195:0]             bundle,

    // decisions of the last step
    output wire [2:0]               winner_field,
    output wire [11:0]              margin
);

    localparam N = states;
    localparam PAIRS = N * (N - 1) / 2;

    // state s carries the symbols base(s) and base(s) + 4
    wire [2:0] own_base = (N == 4 && gmsk) ? 2 * index : index;
    wire       own_dead = gmsk && (N == 4 ? index % 2 == 1 : index % 4 != 0);

    // rotated tap k: 0 to 3 quarter turns of A_k[0] or A_k[1], negated for the upper half
    wire [263:0] taps = {older_taps, select_tap, 44'd0};

    function [23:0] rotated;
        input [263:0] entries;
        input integer k;
        input [2:0] m;
        reg [10:0] first;
        reg [10:0] second;
        reg [11:0] real_part;
        reg [11:0] imag_part;
        begin
            first = entries[44 * k + (m[0] ? 22 : 0) +: 11];
            second = entries[44 * k + (m[0] ? 33 : 11) +: 11];
            real_part = m[1] ? {second[10], second} : {first[10], first};
            imag_part = m[1] ? {first[10], first} : {second[10], second};
            if (m[2] ^ m[1]) begin
                real_part = -real_part;
            end
            if (m[2]) begin
                imag_part = -imag_part;
            end
            rotated = {imag_part, real_part};
        end
    endfunction

    // the left half runs on conj(u) with negated symbols, which leaves every metric unchanged
    function [2:0] domain;
        input [2:0] m;
        input left;
        begin
            domain = left ? 3'd0 - m : m;
        end
    endfunction

    function signed [15:0] widen;
        input [11:0] value;
        begin
            widen = {{4{value[11]}}, value};
        end
    endfunction

    function [13:0] clamp;
        input [15:0] value;
        begin
            if (value[15]) begin
                clamp = 14'd0;
            end else if (value[14:12] != 3'd0 || value[11:0] == 12'hfff) begin
                clamp = 14'd4095;
            end else begin
                clamp = {2'b00, value[11:0]};
            end
        end
    endfunction

    // loop registers written by the select stage
    reg signed [14:0] residual_real;
    reg signed [14:0] residual_imag;
    reg [13:0]        metric;
    reg [11:0]        survivor;
    reg [3:0]         parallel_field;

    // metric stage: residuals against the eight points of the newest tap
    wire [11:0] older = metric_start ? training : survivor;
    wire signed [15:0] part_real [0:4];
    wire signed [15:0] part_imag [0:4];

    // offsets of the newest tap, registered in every unit for the half of the next cycle
    reg [47:0] offsets_real;
    reg [47:0] offsets_imag;

    always @(posedge clk) begin
        offsets_real <= offsets;
        offsets_imag <= next_left ? offsets_mirror : offsets;
    end

    wire signed [15:0] residual_real_wide = {residual_real[14], residual_real};
    wire signed [15:0] residual_imag_wide = {residual_imag[14], residual_imag};

    assign part_real[0] = residual_real_wide;
    assign part_imag[0] = residual_imag_wide;

    genvar c;
    generate
        for (c = 1; c < 5; c = c + 1) begin : parts
            assign part_real[c] = residual_real_wide - widen(offsets_real[12 * (c - 1) +: 12]);
            assign part_imag[c] = residual_imag_wide - widen(offsets_imag[12 * (c - 1) +: 12]);
        end
    endgenerate

    // offsets of symbols 0 to 7 as indices into 0, +phi_0, -phi_0, +q, -q (q = A_0[1] real)
    localparam [23:0] real_choice = {3'd3, 3'd0, 3'd4, 3'd2, 3'd4, 3'd0, 3'd3, 3'd1};
    localparam [23:0] imag_choice = {3'd4, 3'd2, 3'd4, 3'd0, 3'd3, 3'd1, 3'd3, 3'd0};

    wire [127:0] metrics_next;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : symbols
            branch_metric u_metric (
                .residual_real(part_real[real_choice[3 * m +: 3]]),
                .residual_imag(part_imag[imag_choice[3 * m +: 3]]),
                .metric(metrics_next[16 * m +: 16])
            );
        end
    endgenerate

    // older part of the next step's residual, u(n + 1) less taps 2 to 5 of the survivor
    wire [23:0] tap_2 = rotated(taps, 2, domain(older[2:0], metric_left));
    wire [23:0] tap_3 = rotated(taps, 3, domain(older[5:3], metric_left));
    wire [23:0] tap_4 = rotated(taps, 4, domain(older[8:6], metric_left));
    wire [23:0] tap_5 = rotated(taps, 5, domain(older[11:9], metric_left));

    wire signed [15:0] older_real_wide = {{2{sample[13]}}, sample[13:0]} - widen(tap_2[11:0]) - widen(tap_3[11:0])
                                       - widen(tap_4[11:0]) - widen(tap_5[11:0]);
    wire signed [15:0] older_imag_wide = {{2{sample[27]}}, sample[27:14]} - widen(tap_2[23:12]) - widen(tap_3[23:12])
                                       - widen(tap_4[23:12]) - widen(tap_5[23:12]);
    wire signed [14:0] older_real = older_real_wide[14:0];
    wire signed [14:0] older_imag = older_imag_wide[14:0];

    // branches without a symbol are held at 4095: every symbol but 0 on the tail steps, and in gmsk
    // bursts the symbols of dead states and every branch of a dead state
    reg [7:0] held;
    integer k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            held[k] = (metric_tail && k != 0) || (gmsk && (own_dead || (k != 0 && k != 4)));
        end
    end

    always @(posedge clk) begin
        bundle <= {held, older_imag, older_real, parallel_field, older, metric, metrics_next};
    end

    // select stage controls, copied per unit to keep their fan-out local
    reg split;
    reg shifted;
    reg select_start;
    reg choose_start;
    reg open_start;

    always @(posedge clk) begin
        split <= N == 4 && !gmsk && !metric_tail;
        shifted <= N == 4 && gmsk && index == 2;
        select_start <= metric_start;
        choose_start <= start_choice;
        open_start <= start_open;
    end

    // select stage: the branch from each unit p into this state
    wire [2:0]  newest_symbol = own_base;

    // tap 1 of the two symbols this state appends
    wire [23:0]        tap_1 = rotated(taps, 1, domain(newest_symbol, select_left));
    wire signed [14:0] tap_1_real = {{3{tap_1[11]}}, tap_1[11:0]};
    wire signed [14:0] tap_1_imag = {{3{tap_1[23]}}, tap_1[23:12]};

    wire [14 * N - 1:0] candidates;
    wire [N - 1:0]      choices;
    wire [4 * N - 1:0]  fields;
    wire [30 * N - 1:0] residuals;

    genvar p;
    generate
        for (p = 0; p < N; p = p + 1) begin : branches
            wire [195:0] source = bundles[196 * p +: 196];
            // a 4-state gmsk burst has symbol 4 on state 2
            wire [15:0]  first_metric = (index == 2 && shifted) ? source[64 +: 16] : source[16 * index +: 16];
            wire         first_held = (index == 2 && shifted) ? source[188 + 4] : source[188 + index];
            wire [15:0]  second_metric = source[16 * ((index + 4) % 8) +: 16];

            wire [13:0] low = first_held ? 14'd4095 : clamp(first_metric);
            wire [13:0] high = clamp(second_metric);
            wire [13:0] source_metric = source[128 +: 14];

            // both sums are formed while the parallel select settles
            wire [13:0] low_sum = source_metric + low;
            wire [13:0] high_sum = source_metric + high;
            wire        pick = split && high < low;
            wire [11:0] gap = pick ? low[11:0] - high[11:0] : high[11:0] - low[11:0];

            assign candidates[14 * p +: 14] = pick ? high_sum : low_sum;
            assign choices[p] = pick;
            assign fields[4 * p +: 4] = (!split || gap[11:9] != 3'd0) ? 4'hf : gap[8:5];

            // next residual for either parallel symbol, taken by the choice
            wire signed [14:0] base_real = source[158 +: 15];
            wire signed [14:0] base_imag = source[173 +: 15];
            wire signed [14:0] plus_real = base_real + tap_1_real;
            wire signed [14:0] plus_imag = base_imag + tap_1_imag;
            wire signed [14:0] minus_real = base_real - tap_1_real;
            wire signed [14:0] minus_imag = base_imag - tap_1_imag;
            assign residuals[30 * p +: 30] = (N == 4 && (select_start ? choose_start : pick))
                                           ? {plus_imag, plus_real} : {minus_imag, minus_real};
        end
    endgenerate

    // pairwise compares of the 14-bit candidates, ties to the lower unit
    wire [PAIRS - 1:0] order;
    wire [N * N - 1:0] ahead;

    genvar q;
    generate
        for (p = 0; p < N; p = p + 1) begin : rows
            for (q = 0; q < N; q = q + 1) begin : columns
                localparam integer low_index = p < q ? p : q;
                localparam integer high_index = p < q ? q : p;
                localparam integer slot = (N - 1) * low_index - (low_index * (low_index - 1)) / 2 + high_index - low_index - 1;
                if (p < q) begin : pair
                    wire [13:0] difference = candidates[14 * q +: 14] - candidates[14 * p +: 14];
                    assign order[slot] = !difference[13];
                    assign ahead[N * p + q] = order[slot];
                end else if (p > q) begin : mirror
                    assign ahead[N * p + q] = !order[slot];
                end else begin : self
                    assign ahead[N * p + q] = 1'b1;
                end
            end
        end
    endgenerate

    // one-hot winner, unit 0 at the start of a half, when every unit holds the same survivor
    wire [N - 1:0] win;

    generate
        for (p = 0; p < N; p = p + 1) begin : winners
            assign win[p] = select_start ? p == 0 : &ahead[N * p +: N];
        end
    endgenerate

    reg [13:0] chosen_metric;
    reg [8:0]  chosen_older;
    reg        chosen_choice;
    reg [3:0]  chosen_field;
    reg [29:0] chosen_residual;
    reg [3:0]  chosen_parallel;
    integer n;

    always @(*) begin
        chosen_metric = 14'd0;
        chosen_older = 9'd0;
        chosen_choice = 1'b0;
        chosen_field = 4'd0;
        chosen_residual = 30'd0;
        chosen_parallel = 4'd0;
        for (n = 0; n < N; n = n + 1) begin
            chosen_metric = chosen_metric | ({14{win[n]}} & candidates[14 * n +: 14]);
            chosen_older = chosen_older | ({9{win[n]}} & bundles[196 * n + 142 +: 9]);
            chosen_choice = chosen_choice | (win[n] & choices[n]);
            chosen_field = chosen_field | ({4{win[n]}} & fields[4 * n +: 4]);
            chosen_residual = chosen_residual | ({30{win[n]}} & residuals[30 * n +: 30]);
            chosen_parallel = chosen_parallel | ({4{win[n]}} & bundles[196 * n + 154 +: 4]);
        end
    end

    wire [2:0] appended = own_base + {(select_start ? choose_start && N == 4 : chosen_choice), 2'b00};

    always @(posedge clk) begin
        metric <= select_start ? (open_start ? 14'd0 : 14'd4095) : chosen_metric;
        survivor <= {chosen_older, appended};
        parallel_field <= select_start ? 4'hf : chosen_field;
        {residual_imag, residual_real} <= chosen_residual;
    end

    // held for the bit margins one cycle later
    reg [14 * N - 1:0] candidates_held;
    reg [PAIRS - 1:0]  order_held;
    reg [N - 1:0]      win_held;
    reg [3 * N - 1:0]  newest_held;
    reg [3:0]          parallel_held;

    always @(posedge clk) begin
        candidates_held <= candidates;
        order_held <= order;
        win_held <= win;
        parallel_held <= chosen_parallel;
        for (n = 0; n < N; n = n + 1) begin
            newest_held[3 * n +: 3] <= bundles[196 * n + 142 +: 3];
        end
    end

    wire [N * N - 1:0] ahead_held;

    generate
        for (p = 0; p < N; p = p + 1) begin : held_rows
            for (q = 0; q < N; q = q + 1) begin : held_columns
                localparam integer low_index = p < q ? p : q;
                localparam integer high_index = p < q ? q : p;
                localparam integer slot = (N - 1) * low_index - (low_index * (low_index - 1)) / 2 + high_index - low_index - 1;
                if (p < q) begin : pair
                    assign ahead_held[N * p + q] = order_held[slot];
                end else if (p > q) begin : mirror
                    assign ahead_held[N * p + q] = !order_held[slot];
                end else begin : self
                    assign ahead_held[N * p + q] = 1'b1;
                end
            end
        end
    endgenerate

    reg [2:0] winner_symbol;
    reg [2:0] winner_index;

    always @(*) begin
        winner_symbol = 3'd0;
        winner_index = 3'd0;
        for (n = 0; n < N; n = n + 1) begin
            if (win_held[n]) begin
                winner_symbol = newest_held[3 * n +: 3];
                winner_index = n[2:0];
            end
        end
    end

    assign winner_field = N == 4 ? {winner_symbol[2] && !gmsk, winner_index[1:0]} : winner_index;

    // bit masks of the gray map, d0 to d2
    localparam [23:0] bit_masks = {8'h33, 8'h87, 8'he1};

    genvar d;
    generate
        for (d = 0; d < 3; d = d + 1) begin : bits
            localparam [7:0] mask = bit_masks[8 * d +: 8];
            wire own_bit = mask[winner_symbol];
            wire [N - 1:0] rival;
            wire [N - 1:0] least;

            for (p = 0; p < N; p = p + 1) begin : members
                assign rival[p] = mask[newest_held[3 * p +: 3]] != own_bit;
            end

            for (p = 0; p < N; p = p + 1) begin : firsts
                assign least[p] = rival[p] && (&(ahead_held[N * p +: N] | ~rival));
            end

            reg [13:0] nearest;

            always @(*) begin
                nearest = 14'd0;
                for (n = 0; n < N; n = n + 1) begin
                    nearest = nearest | ({14{least[n]}} & candidates_held[14 * n +: 14]);
                end
            end

            wire [13:0] gap = nearest - metric;
            wire [3:0]  field = (!(|rival) || gap[13:9] != 5'd0) ? 4'hf : gap[8:5];

            if (N == 4 && d < 2) begin : parallel_bits
                assign margin[4 * d +: 4] = parallel_held < field ? parallel_held : field;
            end else begin : subset_bits
                assign margin[4 * d +: 4] = field;
            end
        end
    endgenerate

endmodule
