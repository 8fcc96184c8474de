module state_unit #(
    parameter index = 0
) (
    input  wire         clk,
    input  wire         enable,
    input  wire         test_mode,
    input  wire [111:0] metrics,
    input  wire [95:0]  branches,
    input  wire [47:0]  survivors,
    input  wire [447:0] tails,
    input  wire [447:0] partials,
    input  wire [55:0]  correlation,
    input  wire [239:0] feedback,
    input  wire [3:0]   training,
    input  wire         gmsk,
    input  wire         preload,
    input  wire         check,
    output reg  [13:0]  metric,
    output reg  [95:0]  branch,
    output reg  [5:0]   survivor,
    output wire [55:0]  tail,
    output reg  [55:0]  partial,
    output wire [11:0]  margin
);

    localparam [2:0] symbol = index;
    localparam real_state = (symbol[1:0] == 2'd0);

    // one gate for each group of about fifty registers, so that every gated branch of the
    // tree is a single level of leaf buffers and balances against the free branches
    localparam groups = 7;
    localparam [2:0] control_group = 0;
    localparam [2:0] branch_group = 1;
    localparam [2:0] partial_group = 3;
    localparam [2:0] offset_group = 4;
    localparam [2:0] held_group = 5;

    wire [groups - 1:0] gated_clk;

    genvar g;
    generate
        for (g = 0; g < groups; g = g + 1) begin : gates
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(enable),
                .test_mode(test_mode),
                .gated_clk(gated_clk[g])
            );
        end
    endgenerate

    reg [55:0]  offset;
    reg [111:0] candidate_held;
    reg [27:0]  order_held;

    // the tail of the three older feedback terms is picked by the winner at the end of the step
    // that decides it, so the partial leaves a register and the state that picks this unit adds
    // only its own S_2 term to it
    reg [55:0] picked_tail;

    // feedback terms, where a lag past three takes the inverted coordinate plus one
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : terms
            localparam [2:0] lag = j - index;
            localparam integer lag_1 = 12 * lag[1:0];
            localparam integer lag_2 = 48 + 12 * lag[1:0];
            localparam integer lag_3 = 96 + 12 * lag[1:0];
            wire [2:0] lag_4 = j - survivor[2:0];
            wire [2:0] lag_5 = j - survivor[5:3];
            wire signed [11:0] term_1 = feedback[lag_1 +: 12];
            wire signed [11:0] term_2 = feedback[lag_2 +: 12];
            wire signed [11:0] term_3 = feedback[lag_3 +: 12];
            wire signed [11:0] term_4 = feedback[144 + 12 * lag_4[1:0] +: 12] ^ {12{lag_4[2]}};
            wire signed [11:0] term_5 = feedback[192 + 12 * lag_5[1:0] +: 12] ^ {12{lag_5[2]}};
            wire signed [13:0] sign_4 = {13'd0, lag_4[2]};
            wire signed [13:0] sign_5 = {13'd0, lag_5[2]};
            wire signed [13:0] next_tail;
            if (lag[2]) begin : negative
                assign next_tail = term_4 + term_5 + sign_4 + sign_5 - term_3;
            end else begin : positive
                assign next_tail = term_4 + term_5 + sign_4 + sign_5 + term_3;
            end

            // own symbol, a step ahead
            wire signed [13:0] value = correlation[14 * j +: 14];
            wire signed [14:0] shifted;
            if (lag[2]) begin : below
                assign shifted = value - term_1;
            end else begin : above
                assign shifted = value + term_1;
            end

            assign tail[14 * j +: 14] = next_tail;

            always @(posedge gated_clk[offset_group]) begin
                if (shifted > 15'sd8191) begin
                    offset[14 * j +: 14] <= 14'h1fff;
                end else if (shifted < -15'sd8192) begin
                    offset[14 * j +: 14] <= 14'h2000;
                end else begin
                    offset[14 * j +: 14] <= shifted[13:0];
                end
            end
        end
    endgenerate

    // branch metrics for every winner
    // the S_2 term of winner q is added here and not in unit q, so the sum takes one carry chain
    wire [383:0] options;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : winners
            for (j = 0; j < 4; j = j + 1) begin : coordinates
                localparam [2:0] lag = j - q;
                wire signed [13:0] own = offset[14 * j +: 14];
                wire signed [13:0] other = partials[56 * q + 14 * j +: 14];
                wire signed [11:0] term = feedback[48 + 12 * lag[1:0] +: 12];
                wire [14:0] own_wide = {own[13], own};
                wire [14:0] other_wide = {other[13], other};
                wire [14:0] term_wide = {{3{term[11] ^ lag[2]}}, term ^ {12{lag[2]}}};
                wire [14:0] first_sum = own_wide ^ other_wide ^ term_wide;
                wire [14:0] majority = (own_wide & other_wide) | (own_wide & term_wide) | (other_wide & term_wide);
                wire [14:0] first_carry = {majority[13:0], lag[2]};
                wire signed [14:0] psi = first_sum + first_carry;
                wire signed [14:0] clamped = (psi > 15'sd2047) ? 15'sd2047 : (psi < -15'sd2048) ? -15'sd2048 : psi;
                assign options[48 * q + 12 * j +: 12] = {~clamped[11], clamped[10:0]};
            end
        end
    endgenerate

    // candidates
    wire [111:0] candidate;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : sums
            prefix_adder #(
                .width(14)
            ) u_sum (
                .a(metrics[14 * p +: 14]),
                .b({2'b00, branches[12 * p +: 12]}),
                .carry_in(1'b0),
                .sum(candidate[14 * p +: 14])
            );
        end
    endgenerate

    // pairwise compares, ties to the lower state
    wire [27:0] order;
    wire [27:0] close;
    wire [63:0] ahead;
    wire [63:0] ahead_held;

    genvar a;
    genvar b;
    generate
        for (a = 0; a < 8; a = a + 1) begin : rows
            for (b = 0; b < 8; b = b + 1) begin : columns
                localparam integer low_index = (a < b) ? a : b;
                localparam integer high_index = (a < b) ? b : a;
                localparam integer slot = 7 * low_index - (low_index * (low_index - 1)) / 2 + high_index - low_index - 1;
                if (a < b) begin : pair
                    wire [13:0] difference;

                    prefix_adder #(
                        .width(14)
                    ) u_compare (
                        .a(candidate[14 * b +: 14]),
                        .b(~candidate[14 * a +: 14]),
                        .carry_in(1'b1),
                        .sum(difference)
                    );

                    assign order[slot] = ~difference[13];
                    assign close[slot] = difference != 14'h1fff && difference != 14'h2000 && difference != 14'h2001;
                    assign ahead[8 * a + b] = order[slot];
                    assign ahead_held[8 * a + b] = order_held[slot];
                end else if (a > b) begin : mirror
                    assign ahead[8 * a + b] = ~order[slot];
                    assign ahead_held[8 * a + b] = ~order_held[slot];
                end else begin : self
                    assign ahead[8 * a + b] = 1'b1;
                    assign ahead_held[8 * a + b] = 1'b1;
                end
            end
        end
    endgenerate

    // one-hot winner
    wire [7:0] win;

    generate
        for (p = 0; p < 8; p = p + 1) begin : winner
            assign win[p] = &ahead[8 * p +: 8] & !preload;
        end
    endgenerate

    // at the start of a half the next compare picks x(-2) in every state, which leaves metric 0
    // at x(-1), 4095 elsewhere and the first branch metrics with x(-1) = p
    // the winner is held at zero while preload is set, and the start values are or-ed in behind
    // the select, so that no mux sits between the winner and the registers
    wire [2:0]  first_winner = {training[1], 2'b00};
    wire [2:0]  last_training = {training[0], 2'b00};
    wire [13:0] first_metric = (symbol == first_winner) ? 14'd0 : 14'd4095;
    wire [5:0]  first_survivor = {training[3], 2'b00, training[2], 2'b00};
    wire [7:0]  first_open = (symbol == first_winner) ? 8'd1 << last_training : 8'd0;
    wire [47:0] first_branch = {{12{first_open[7]}}, {12{first_open[6]}}, {12{first_open[5]}}, {12{first_open[4]}}};

    // select by the winner
    reg [13:0] chosen_metric;
    reg [47:0] chosen_branch;
    reg [5:0]  chosen_survivor;
    integer n;

    always @(*) begin
        chosen_metric = preload ? first_metric : 14'd0;
        chosen_branch = preload ? first_branch : 48'd0;
        chosen_survivor = preload ? first_survivor : 6'd0;
        picked_tail = 56'd0;
        for (n = 0; n < 8; n = n + 1) begin
            picked_tail = picked_tail | ({56{win[n] | (preload && first_survivor[2:0] == n)}} & tails[56 * n +: 56]);
            chosen_metric = chosen_metric | ({14{win[n]}} & candidate[14 * n +: 14]);
            chosen_branch = chosen_branch | ({48{win[n]}} & options[48 * n +: 48]);
            chosen_survivor = chosen_survivor | ({6{win[n]}} & {survivors[6 * n +: 3], n[2:0]});
        end
    end

    // gmsk blocks the complex states
    wire [7:0]  blocked = gmsk ? (real_state ? 8'hee : 8'hff) : 8'h00;
    wire [7:0]  filled = preload ? ~first_open : blocked;
    wire [95:0] fill;
    wire [95:0] next_branch = {~chosen_branch, chosen_branch};

    generate
        for (p = 0; p < 8; p = p + 1) begin : fills
            assign fill[12 * p +: 12] = {12{filled[p]}};
        end
    endgenerate

    always @(posedge gated_clk[control_group]) begin
        metric <= chosen_metric;
        survivor <= chosen_survivor;
        order_held <= order;
    end

    always @(posedge gated_clk[branch_group]) begin
        branch[47:0] <= next_branch[47:0] | fill[47:0];
    end

    always @(posedge gated_clk[branch_group + 1]) begin
        branch[95:48] <= next_branch[95:48] | fill[95:48];
    end

    always @(posedge gated_clk[partial_group]) begin
        partial <= picked_tail;
    end

    always @(posedge gated_clk[held_group]) begin
        candidate_held[55:0] <= candidate[55:0];
    end

    always @(posedge gated_clk[held_group + 1]) begin
        candidate_held[111:56] <= candidate[111:56];
    end

    // bit margins of the last step
    localparam [23:0] bit_masks = {8'h33, 8'h87, 8'he1};

    wire [2:0] winner_symbol = survivor[2:0];

    genvar d;
    generate
        for (d = 0; d < 3; d = d + 1) begin : bits
            localparam [7:0] mask = bit_masks[8 * d +: 8];
            wire own_bit = mask[winner_symbol];
            wire [7:0] least;
            for (p = 0; p < 8; p = p + 1) begin : members
                localparam [7:0] peers = mask[p] ? mask : ~mask;
                assign least[p] = (mask[p] != own_bit) && (&(ahead_held[8 * p +: 8] | ~peers));
            end

            reg [13:0] rival;
            integer m;

            always @(*) begin
                rival = 14'd0;
                for (m = 0; m < 8; m = m + 1) begin
                    rival = rival | ({14{least[m]}} & candidate_held[14 * m +: 14]);
                end
            end

            wire [13:0] gap = rival - metric;
            assign margin[4 * d +: 4] = (gap[13:9] != 5'd0) ? 4'hf : gap[8:5];
        end
    endgenerate

    // candidate spread under 8192
    always @(posedge gated_clk[control_group]) begin
        if (check) begin
            assert (&close);
        end
    end

    // real gmsk survivors
    always @(posedge gated_clk[control_group]) begin
        if (check && gmsk) begin
            assert (survivor[1:0] == 2'd0 && survivor[4:3] == 2'd0);
        end
    end

endmodule
