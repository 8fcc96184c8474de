module trellis (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         burst_valid,
    output wire         burst_done,
    input  wire [215:0] burst_g,
    input  wire [239:0] burst_sr,
    input  wire [4:0]   burst_shift,
    input  wire [11:0]  burst_tag,
    output reg          w_read_enable,
    output reg  [7:0]   w_read_address,
    input  wire [63:0]  w_read_data,

    output reg          t_write_enable,
    output reg  [6:0]   t_write_address,
    output reg  [127:0] t_write_data,
    output reg          trace_start,
    output wire [11:0]  trace_tag,
    input  wire         trace_busy
);

    // cycles of a burst, counted from its first gated edge
    localparam [7:0] read_end = 8'd132;
    localparam [7:0] right_prime = 8'd16;
    localparam [7:0] left_prime = 8'd82;
    localparam [7:0] last = 8'd149;

    wire gated_clk;
    reg  active;
    reg  [1:0] rest;
    reg  [7:0] cycle;

    // burst schedule on the free clock
    wire finish = cycle == last;
    wire launch = !active && rest == 2'd0 && burst_valid && !trace_busy;

    // a new burst waits three cycles, so that burst_valid and trace_busy have answered
    // burst_done and trace_start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            rest <= 2'd0;
        end else begin
            if (launch) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
            if (finish) begin
                rest <= 2'd3;
            end else if (rest != 2'd0) begin
                rest <= rest - 2'd1;
            end
        end
    end

    // the parameter set is read to the end, so it is freed with the trace
    assign burst_done = trace_start;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(active | !rst_n),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
    );

    // step control
    reg left_phase;
    reg prime;
    reg preload;

    wire right_write = cycle >= right_prime + 8'd5 && cycle <= right_prime + 8'd65;
    wire left_write = cycle >= left_prime + 8'd5 && cycle <= left_prime + 8'd65;
    wire right_step = cycle >= right_prime + 8'd4 && cycle <= right_prime + 8'd64;
    wire left_step = cycle >= left_prime + 8'd4 && cycle <= left_prime + 8'd64;
    wire stepping = right_step || left_step;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 8'd0;
            w_read_enable <= 1'b0;
            w_read_address <= 8'd0;
            t_write_enable <= 1'b0;
            t_write_address <= 7'd0;
            trace_start <= 1'b0;
            left_phase <= 1'b0;
            prime <= 1'b0;
            preload <= 1'b0;
        end else begin
            cycle <= finish ? 8'd0 : cycle + 8'd1;
            w_read_enable <= cycle < read_end;
            w_read_address <= (cycle < read_end / 8'd2) ? cycle + 8'd128 : cycle - read_end / 8'd2;
            t_write_enable <= right_write || left_write;
            t_write_address <= left_write ? cycle[6:0] - left_prime[6:0] + 7'd59 : cycle[6:0] - right_prime[6:0] - 7'd5;
            trace_start <= cycle == last - 8'd1;
            left_phase <= cycle > right_prime + 8'd64 && cycle != last;
            prime <= cycle == right_prime || cycle == left_prime;
            preload <= cycle == right_prime || cycle == right_prime + 8'd1 || cycle == left_prime || cycle == left_prime + 8'd1;
        end
    end

    // burst parameters, which the whitener holds until burst_done
    reg [11:0]  tag;
    reg [4:0]   history;
    reg [239:0] feedback;
    reg [25:0]  pattern;

    assign trace_tag = tag;

    wire gmsk = !tag[11];

    always @(*) begin
        case (tag[10:8])
            3'd0: pattern = 26'h3a443a4;
            3'd1: pattern = 26'h3b47bb4;
            3'd2: pattern = 26'h1c25dc2;
            3'd3: pattern = 26'h1e22de2;
            3'd4: pattern = 26'h3582758;
            3'd5: pattern = 26'h1720d72;
            3'd6: pattern = 26'h3e51be5;
            default: pattern = 26'h0f748f7;
        endcase
    end

    // training bits of x(-1) to x(-5)
    wire [4:0] right_history = {pattern[21], pattern[22], pattern[23], pattern[24], pattern[25]};
    wire [4:0] left_history = pattern[4:0];

    always @(posedge gated_clk) begin
        tag <= burst_tag;
        history <= left_phase ? left_history : right_history;
    end

    // feedback coordinates S_l[0..3], SL_l on the left half
    genvar l;
    generate
        for (l = 0; l < 5; l = l + 1) begin : lags
            wire [11:0] right_0 = burst_sr[48 * l +: 12];
            wire [11:0] right_1 = burst_sr[48 * l + 12 +: 12];
            wire [11:0] right_2 = burst_sr[48 * l + 24 +: 12];
            wire [11:0] right_3 = burst_sr[48 * l + 36 +: 12];
            wire [47:0] right = {right_3, right_2, right_1, right_0};
            wire [47:0] left = {-right_1, -right_2, -right_3, right_0};

            always @(posedge gated_clk) begin
                feedback[48 * l +: 48] <= left_phase ? left : right;
            end
        end
    endgenerate

    // matched filter
    reg reverse_read;
    reg reverse_macro;
    reg reverse_data;
    wire [55:0] correlation;

    // w_read_data follows the address register by three edges
    always @(posedge gated_clk) begin
        reverse_read <= !w_read_address[7];
        reverse_macro <= reverse_read;
        reverse_data <= reverse_macro;
    end

    matched_filter u_matched_filter (
        .clk(gated_clk),
        .sample(w_read_data),
        .reverse(reverse_data),
        .burst_g(burst_g),
        .burst_shift(burst_shift),
        .correlation(correlation)
    );

    // state units
    wire [111:0] metrics;
    wire [767:0] branches;
    wire [47:0]  survivors;
    wire [447:0] tails;
    wire [447:0] partials;
    wire [95:0]  margins;

    // the survivors start two symbols older, so that the first tails hold training symbols
    wire [3:0] training = {prime ? history[4] : history[3], prime ? history[3] : history[2], history[1:0]};

    genvar s;
    genvar p;
    generate
        for (s = 0; s < 8; s = s + 1) begin : u_state
            wire [95:0] incoming;
            for (p = 0; p < 8; p = p + 1) begin : sources
                assign incoming[12 * p +: 12] = branches[96 * p + 12 * s +: 12];
            end

            state_unit #(
                .index(s)
            ) unit (
                .clk(clk),
                .enable(active),
                .test_mode(test_mode),
                .metrics(metrics),
                .branches(incoming),
                .survivors(survivors),
                .tails(tails),
                .partials(partials),
                .correlation(correlation),
                .feedback(feedback),
                .training(training),
                .gmsk(gmsk),
                .preload(preload),
                .check(stepping && rst_n),
                .metric(metrics[14 * s +: 14]),
                .branch(branches[96 * s +: 96]),
                .survivor(survivors[6 * s +: 6]),
                .tail(tails[56 * s +: 56]),
                .partial(partials[56 * s +: 56]),
                .margin(margins[12 * s +: 12])
            );
        end
    endgenerate

    // decisions of each step
    wire [23:0] predecessors = {survivors[44:42], survivors[38:36], survivors[32:30], survivors[26:24], survivors[20:18], survivors[14:12], survivors[8:6], survivors[2:0]};

    always @(posedge gated_clk) begin
        t_write_data <= {8'd0, margins, predecessors};
    end

endmodule
