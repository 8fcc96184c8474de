module trellis #(
    parameter TRELLIS_STATES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         burst_valid,
    output reg          burst_done,
    input  wire [263:0] burst_taps,
    input  wire         end_tap_write,
    input  wire [2:0]   end_tap_row,
    input  wire [2:0]   end_tap_index,
    input  wire [43:0]  end_tap_value,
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

    localparam N = TRELLIS_STATES;

    // the halves are independent trellises, so they alternate slot by slot (right half on even slots,
    // 62 slots each with the start step) and every step gets one cycle for its branch metrics and one
    // for its select
    localparam [7:0] SLOTS = 8'd124;

    // burst schedule on the free clock
    reg        active;
    reg        pending;
    reg  [1:0] rest;
    reg  [7:0] entry;
    reg        finish;

    wire open_trace = N == 4 ? !pending : !pending && !trace_busy;
    wire launch = !active && rest == 2'd0 && open_trace && burst_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            pending <= 1'b0;
            rest <= 2'd0;
            burst_done <= 1'b0;
            trace_start <= 1'b0;
        end else begin
            if (launch) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
            burst_done <= finish;
            trace_start <= pending && !trace_busy && !trace_start;
            if (finish) begin
                pending <= 1'b1;
            end else if (trace_start) begin
                pending <= 1'b0;
            end

            // burst_valid and trace_busy answer burst_done and trace_start before the next launch
            if (finish || trace_start) begin
                rest <= 2'd3;
            end else if (rest != 2'd0) begin
                rest <= rest - 2'd1;
            end
        end
    end

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(active | !rst_n),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
    );

    reg [11:0] tag;

    assign trace_tag = tag;

    always @(posedge clk) begin
        if (launch) begin
            tag <= burst_tag;
        end
    end

    wire gmsk = !tag[11];

    reg [25:0] pattern;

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

    // read sequence, u of step index j / 2 at slot j, one step ahead of its metrics
    wire       entry_left = entry[0];
    wire [6:0] entry_index = entry[7:1];
    wire       issuing = active && entry < SLOTS;

    // control word: valid, left, step index plus one (0 to 61)
    reg [8:0] read_control [0:4];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry <= 8'd0;
            w_read_enable <= 1'b0;
            w_read_address <= 8'd0;
            read_control[0] <= 9'd0;
            read_control[1] <= 9'd0;
            read_control[2] <= 9'd0;
            read_control[3] <= 9'd0;
            read_control[4] <= 9'd0;
        end else begin
            entry <= finish ? 8'd0 : issuing ? entry + 8'd1 : entry;
            w_read_enable <= issuing && entry_index <= (entry_left ? 7'd60 : 7'd57);
            w_read_address <= (entry_left ? 8'd66 : 8'd194) + {1'b0, entry_index};
            read_control[0] <= {issuing, entry_left, entry_index};
            read_control[1] <= read_control[0];
            read_control[2] <= read_control[1];
            read_control[3] <= read_control[2];
            read_control[4] <= read_control[3];
        end
    end

    // the read data is captured with no logic in front, as it comes from the other side of the core.
    // The right half's tail samples are zero, being on the observation side.
    wire [6:0] read_index = read_control[3][6:0];
    wire       read_valid = read_control[3][8] && read_index <= (read_control[3][7] ? 7'd60 : 7'd57);
    reg [25:0] captured;

    always @(posedge gated_clk) begin
        captured <= read_valid ? w_read_data[25:0] : 26'd0;
    end

    // metric stage
    wire [8:0] metric_control = read_control[4];
    wire       metric_left = metric_control[7];
    wire [6:0] metric_index = metric_control[6:0];
    wire       metric_start = metric_index == 7'd0;
    wire       metric_tail = metric_index >= 7'd59;

    wire signed [13:0] captured_real = {captured[12], captured[12:0]};
    wire signed [13:0] captured_imag = {captured[25], captured[25:13]};
    wire [27:0] sample = {metric_left ? -captured_imag : captured_imag, captured_real};

    // training symbols before the first step, newest first: right 86 to 82, left 61 to 65
    wire [4:0] history = metric_left ? pattern[4:0]
                                     : {pattern[21], pattern[22], pattern[23], pattern[24], pattern[25]};
    wire [11:0] training = {history[4], 2'b00, history[3], 2'b00, history[2], 2'b00, history[1], 2'b00};

    // taps of the end rows, written in the prefilter's filter pass, while no burst of the trellis
    // reads them; each tap has a clock gate of its own in place of a select per register
    wire [263:0] end_taps [0:5];

    genvar row;
    genvar tap;
    generate
        for (row = 0; row < 6; row = row + 1) begin : end_rows
            for (tap = 0; tap < 6; tap = tap + 1) begin : end_row_taps
                wire tap_clk;
                reg [43:0] value;

                clock_gate u_tap_clock_gate (
                    .clk(clk),
                    .enable(end_tap_write && end_tap_row == row && end_tap_index == tap),
                    .test_mode(test_mode),
                    .gated_clk(tap_clk)
                );

                always @(posedge tap_clk)
                    value <= end_tap_value;

                assign end_taps[row][44 * tap +: 44] = value;
            end
        end
    endgenerate

    // Taps of the row of a step: the right half's rows 139 to 144 (steps 52 to 57) have their own,
    // its tail rows none, and every other row the stationary taps.
    function [263:0] row_taps(input [8:0] control, input [263:0] stationary, input [263:0] row_144,
                              input [263:0] row_143, input [263:0] row_142, input [263:0] row_141,
                              input [263:0] row_140, input [263:0] row_139);
        begin
            if (control[7] || control[6:0] < 7'd52)
                row_taps = stationary;
            else
                case (control[6:0])
                    7'd52: row_taps = row_139;
                    7'd53: row_taps = row_140;
                    7'd54: row_taps = row_141;
                    7'd55: row_taps = row_142;
                    7'd56: row_taps = row_143;
                    7'd57: row_taps = row_144;
                    default: row_taps = 264'd0;
                endcase
        end
    endfunction

    // The metric stage of step n takes tap 0 of row n, as residual offsets, and taps 2 to 5 of row
    // n + 1; the select stage takes tap 1 of row n + 1. Each register is loaded for the half that
    // enters its stage next. The offsets are registered in every state unit, beside the subtraction
    // from the residual, whose path they would otherwise lengthen by their fan-out.
    reg [8:0] select_control;

    wire [263:0] entering_row = row_taps(read_control[3], burst_taps, end_taps[0], end_taps[1], end_taps[2],
                                         end_taps[3], end_taps[4], end_taps[5]);
    wire [263:0] offset_row = row_taps(select_control, burst_taps, end_taps[0], end_taps[1], end_taps[2],
                                       end_taps[3], end_taps[4], end_taps[5]);
    wire [263:0] select_row = row_taps(metric_control, burst_taps, end_taps[0], end_taps[1], end_taps[2],
                                       end_taps[3], end_taps[4], end_taps[5]);

    // offsets of the newest tap beside 0: +phi_0, -phi_0, +q, -q (q = A_0[1] real)
    wire signed [11:0] phi_0 = {offset_row[10], offset_row[10:0]};
    wire signed [11:0] diagonal_0 = {offset_row[32], offset_row[32:22]};
    wire [47:0] offsets = {-diagonal_0, diagonal_0, -phi_0, phi_0};
    wire [47:0] offsets_mirror = {diagonal_0, -diagonal_0, phi_0, -phi_0};

    reg [175:0] metric_taps;
    reg [43:0]  select_tap;

    always @(posedge gated_clk) begin
        metric_taps <= entering_row[263:88];
        select_tap <= select_row[87:44];
    end

    // select stage, one cycle behind
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_control <= 9'd0;
        end else begin
            select_control <= metric_control;
        end
    end

    wire       select_left = select_control[7];

    // state units
    wire [196 * N - 1:0] bundles;
    wire [3 * N - 1:0]   winner_fields;
    wire [12 * N - 1:0]  margins;

    genvar s;
    generate
        for (s = 0; s < N; s = s + 1) begin : u_state
            // the state of the newest training symbol starts open, taken by the units a cycle later
            wire start_open = N == 8 ? (history[0] ? s == 4 : s == 0)
                                     : gmsk ? (history[0] ? s == 2 : s == 0) : s == 0;
            wire start_choice = N == 4 && !gmsk && s == 0 && history[0];

            state_unit #(
                .index(s),
                .states(N)
            ) unit (
                .clk(gated_clk),
                .gmsk(gmsk),
                .metric_left(metric_left),
                .metric_start(metric_start),
                .metric_tail(metric_tail),
                .training(training),
                .sample(sample),
                .older_taps(metric_taps),
                .offsets(offsets),
                .offsets_mirror(offsets_mirror),
                .next_left(read_control[3][7]),
                .select_left(select_left),
                .select_tap(select_tap),
                .start_choice(start_choice),
                .start_open(start_open),
                .bundles(bundles),
                .bundle(bundles[196 * s +: 196]),
                .winner_field(winner_fields[3 * s +: 3]),
                .margin(margins[12 * s +: 12])
            );
        end
    endgenerate

    // decisions of each step, one cycle after its select
    reg [8:0] word_control;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_control <= 9'd0;
        end else begin
            word_control <= select_control;
        end
    end

    wire [6:0] word_step = word_control[6:0] - 7'd1;
    wire       word_valid = word_control[8] && word_control[6:0] != 7'd0;

    reg [127:0] word;
    integer u;

    always @(*) begin
        word = 128'd0;
        for (u = 0; u < N; u = u + 1) begin
            word[3 * u +: 3] = winner_fields[3 * u +: 3];
            word[3 * N + 12 * u +: 12] = margins[12 * u +: 12];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            t_write_enable <= 1'b0;
            t_write_address <= 7'd0;
            finish <= 1'b0;
        end else begin
            t_write_enable <= word_valid;
            t_write_address <= {word_control[7], word_step[5:0]};
            finish <= word_valid && word_control[7] && word_step == 7'd60;
        end
    end

    always @(posedge gated_clk) begin
        t_write_data <= word;
    end

endmodule
