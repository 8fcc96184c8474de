module traceback #(
    parameter TRELLIS_STATES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         t_write_enable,
    input  wire [6:0]   t_write_address,
    input  wire [127:0] t_write_data,
    input  wire         trace_start,
    input  wire [11:0]  trace_tag,
    output wire         trace_busy,

    output wire         soft_valid,
    input  wire         soft_ready,
    output wire [17:0]  soft_data,
    output wire [11:0]  soft_tag,
    output wire         soft_first,
    output wire         soft_last,
    output reg          count_out
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RIGHT = 2'd1;
    localparam [1:0] LEFT = 2'd2;
    localparam [1:0] REPLAY = 2'd3;

    // the wrapper registers its inputs and the macro output, so data returns three edges after the request
    localparam LATENCY = 3;
    localparam DEPTH = LATENCY + 2;
    localparam WIDTH = 32;

    wire             gated_clk;
    reg  [1:0]       phase;
    reg  [5:0]       step;
    reg  [11:0]      tag;
    reg  [2:0]       reserved;
    reg  [2:0]       trace_state;
    reg  [173:0]     path;
    reg  [LATENCY-1:0]   pipe_valid;
    reg  [6*LATENCY-1:0] pipe_flags;
    reg  [6*LATENCY-1:0] pipe_step;
    reg  [3*LATENCY-1:0] pipe_state;
    reg  [DEPTH*WIDTH-1:0] queue;
    reg  [2:0]       queue_count;
    wire [63:0]      t0_read_data;
    wire [63:0]      t1_read_data;
    reg  [2:0]       path_read;
    integer          read_index;
    integer          path_index;
    integer          queue_index;

    // read sequence. the right half is traced first only to record its states, and is read
    // again in increasing order after the left half, which streams out as it is traced.
    wire beat_read = (phase == REPLAY) | ((phase == LEFT) & (step <= 6'd58));
    wire issue = (phase != IDLE) & (~beat_read | (reserved < DEPTH));
    wire [6:0] read_address = {phase == LEFT, step};

    wire active = (phase != IDLE) | (|pipe_valid) | (queue_count != 3'd0);

    assign trace_busy = trace_start | (phase != IDLE) | (|pipe_valid);

    // the clock also runs during reset. a reset that is already low when simulation starts
    // gives no edge, and the flops below would keep their random start values.
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(trace_start | active | !rst_n),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
    );

    // at 8 states t0 and t1 hold one word; at 4 states the bursts alternate between them, and the
    // trellis writes one while the other is traced
    localparam SPLIT = TRELLIS_STATES == 4;

    reg write_bank;
    reg read_bank;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            read_bank <= 1'b0;
        end else if (trace_start & SPLIT) begin
            write_bank <= ~write_bank;
            read_bank <= write_bank;
        end
    end

    wire t0_write = t_write_enable & (!SPLIT | !write_bank);
    wire t1_write = t_write_enable & (!SPLIT | write_bank);
    wire t0_read = issue & (!SPLIT | !read_bank);
    wire t1_read = issue & (!SPLIT | read_bank);

    mem_sp_256x64 u_mem_t0 (
        .clk(clk),
        .enable(t0_read | t0_write),
        .write(t0_write & ~t0_read),
        .address(t0_read ? {1'b0, read_address} : {1'b0, t_write_address}),
        .write_data(t_write_data[63:0]),
        .read_data(t0_read_data)
    );

    mem_sp_256x64 u_mem_t1 (
        .clk(clk),
        .enable(t1_read | t1_write),
        .write(t1_write & ~t1_read),
        .address(t1_read ? {1'b0, read_address} : {1'b0, t_write_address}),
        .write_data(SPLIT ? t_write_data[63:0] : t_write_data[127:64]),
        .read_data(t1_read_data)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step <= 6'd0;
            tag <= 12'd0;
        end else if (trace_start) begin
            phase <= RIGHT;
            step <= 6'd60;
            tag <= trace_tag;
        end else if (issue) begin
            case (phase)
                RIGHT: begin
                    if (step == 6'd2) begin
                        phase <= LEFT;
                        step <= 6'd60;
                    end else begin
                        step <= step - 6'd1;
                    end
                end
                LEFT: begin
                    if (step == 6'd1) begin
                        phase <= REPLAY;
                    end else begin
                        step <= step - 6'd1;
                    end
                end
                default: begin
                    if (step == 6'd58) begin
                        phase <= IDLE;
                    end else begin
                        step <= step + 6'd1;
                    end
                end
            endcase
        end
    end

    // replay state looked up at issue
    always @* begin
        path_read = 3'd0;
        for (read_index = 1; read_index <= 58; read_index = read_index + 1) begin
            if (step == read_index[5:0]) begin
                path_read = path[3*(read_index-1) +: 3];
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= {LATENCY{1'b0}};
        end else begin
            pipe_valid <= {pipe_valid[LATENCY-2:0], issue};
        end
    end

    // flags decoded at issue
    wire [5:0] flags = {
        phase == RIGHT,
        phase == REPLAY,
        (phase != REPLAY) & (step == 6'd60),
        beat_read,
        (phase == LEFT) & (step == 6'd58),
        (phase == REPLAY) & (step == 6'd58)
    };

    always @(posedge gated_clk) begin
        pipe_flags <= {pipe_flags[6*LATENCY-7:0], flags};
        pipe_step <= {pipe_step[6*LATENCY-7:0], step};
        pipe_state <= {pipe_state[3*LATENCY-4:0], path_read};
    end

    // returned word
    wire [127:0] word = {t1_read_data, t0_read_data};
    wire data_valid = pipe_valid[LATENCY-1];
    wire [5:0] data_step = pipe_step[6*LATENCY-1 -: 6];
    wire [2:0] data_state = pipe_state[3*LATENCY-1 -: 3];
    wire data_right = pipe_flags[6*LATENCY-1];
    wire data_replay = pipe_flags[6*LATENCY-2];
    wire data_restart = pipe_flags[6*LATENCY-3];
    wire data_beat = pipe_flags[6*LATENCY-4];
    wire first = pipe_flags[6*LATENCY-5];
    wire last = pipe_flags[6*LATENCY-6];

    // at 4 states the field is the exact symbol, whose low bits name the predecessor; a gmsk
    // predecessor p stands for the symbol 2p
    wire [2:0] state = data_replay ? data_state : data_restart ? 3'd0 : trace_state;
    wire [63:0] step_word = read_bank ? t1_read_data : t0_read_data;
    wire [2:0] field = SPLIT ? step_word[3*state[1:0] +: 3] : word[3*state +: 3];
    wire [11:0] margin = SPLIT ? step_word[12 + 12*state[1:0] +: 12] : word[24 + 12*state +: 12];
    wire [2:0] predecessor = SPLIT ? {1'b0, field[1:0]} : field;
    wire [2:0] symbol = (SPLIT & ~tag[11]) ? {field[1:0], 1'b0} : field;

    always @(posedge gated_clk) begin
        if (data_valid & ~data_replay) begin
            trace_state <= predecessor;
        end
    end

    // right half states for the replay
    always @(posedge gated_clk) begin
        for (path_index = 1; path_index <= 58; path_index = path_index + 1) begin
            if (data_valid & data_right & (data_step == path_index[5:0] + 6'd1)) begin
                path[3*(path_index-1) +: 3] <= predecessor;
            end
        end
    end

    // gray map, bit b of the symbol in gray[b]
    reg [2:0] gray;

    always @* begin
        case (symbol)
            3'd0: gray = 3'b111;
            3'd1: gray = 3'b110;
            3'd2: gray = 3'b010;
            3'd3: gray = 3'b000;
            3'd4: gray = 3'b100;
            3'd5: gray = 3'b101;
            3'd6: gray = 3'b001;
            default: gray = 3'b011;
        endcase
    end

    // soft values
    wire [5:0] field0 = {gray[0], margin[3:0] ^ {4{gray[0]}}, 1'b1};
    wire [5:0] field1 = {gray[1], margin[7:4] ^ {4{gray[1]}}, 1'b1};
    wire [5:0] field2 = {gray[2], margin[11:8] ^ {4{gray[2]}}, 1'b1};
    wire [5:0] gmsk_field = {symbol[2], margin[3:0] ^ {4{symbol[2]}}, 1'b1};
    wire [17:0] fields = tag[11] ? {field2, field1, field0} : {12'd0, gmsk_field};

    wire push = data_valid & data_beat;
    wire [WIDTH-1:0] beat = {tag, first, last, fields};

    // output queue, head in the low entry
    assign soft_valid = (queue_count != 3'd0);
    wire head_first;
    wire head_last;
    assign {soft_tag, head_first, head_last, soft_data} = queue[WIDTH-1:0];

    // queue entries have no reset, so the flags are defined only with a beat
    assign soft_first = head_first & soft_valid;
    assign soft_last = head_last & soft_valid;

    wire pop = soft_valid & soft_ready;
    wire [2:0] fill = queue_count - {2'd0, pop};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            reserved <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
            reserved <= reserved + {2'd0, issue & beat_read} - {2'd0, pop};
        end
    end

    wire [DEPTH*WIDTH-1:0] shifted = {{WIDTH{1'b0}}, queue[DEPTH*WIDTH-1:WIDTH]};

    always @(posedge gated_clk) begin
        for (queue_index = 0; queue_index < DEPTH; queue_index = queue_index + 1) begin
            if (push & (fill == queue_index[2:0])) begin
                queue[WIDTH*queue_index +: WIDTH] <= beat;
            end else if (pop) begin
                queue[WIDTH*queue_index +: WIDTH] <= shifted[WIDTH*queue_index +: WIDTH];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_out <= 1'b0;
        end else begin
            count_out <= pop & soft_last;
        end
    end

endmodule
