module reciprocal_sqrt (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [22:0] pivot,
    output wire        busy,
    output reg         done,
    output reg  [23:0] root
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DIVIDE = 2'd1;
    localparam [1:0] SQUARE_ROOT = 2'd2;

    reg [1:0]  state;
    reg [4:0]  count;
    reg [22:0] divisor;
    reg [23:0] remainder;
    reg [47:0] quotient;
    reg [26:0] root_remainder;

    reg [23:0] partial;
    reg [23:0] shifted;
    reg [1:0]  quotient_bits;
    reg [26:0] trial_remainder;
    reg [26:0] trial;
    reg [23:0] next_root;
    reg [47:0] next_quotient;
    integer    step;

    assign busy = (state != IDLE);

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DIVIDE;
                        count <= 5'd23;
                    end
                end
                DIVIDE: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= SQUARE_ROOT;
                        count <= 5'd11;
                    end
                end
                SQUARE_ROOT: begin
                    count <= count - 5'd1;
                    if (count == 5'd0) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // two quotient bits of floor(2^54 / pivot) per cycle
    always @(*) begin
        partial = remainder;
        quotient_bits = 2'b00;
        for (step = 1; step >= 0; step = step - 1) begin
            shifted = {partial[22:0], 1'b0};
            if (shifted >= {1'b0, divisor}) begin
                partial = shifted - {1'b0, divisor};
                quotient_bits[step] = 1'b1;
            end else begin
                partial = shifted;
            end
        end
    end

    // two root bits of isqrt(quotient) per cycle
    always @(*) begin
        trial_remainder = root_remainder;
        next_root = root;
        next_quotient = quotient;
        for (step = 0; step < 2; step = step + 1) begin
            trial_remainder = {trial_remainder[24:0], next_quotient[47:46]};
            next_quotient = {next_quotient[45:0], 2'b00};
            trial = {1'b0, next_root, 2'b01};
            if (trial_remainder >= trial) begin
                trial_remainder = trial_remainder - trial;
                next_root = {next_root[22:0], 1'b1};
            end else begin
                next_root = {next_root[22:0], 1'b0};
            end
        end
    end

    // datapath
    always @(posedge clk) begin
        case (state)
            IDLE: begin
                if (start) begin
                    divisor <= pivot;
                    remainder <= 24'd64;
                    quotient <= 48'd0;
                end
            end
            DIVIDE: begin
                remainder <= partial;
                quotient <= {quotient[45:0], quotient_bits};
                if (count == 5'd0) begin
                    root <= 24'd0;
                    root_remainder <= 27'd0;
                end
            end
            SQUARE_ROOT: begin
                root <= next_root;
                root_remainder <= trial_remainder;
                quotient <= next_quotient;
            end
            default: begin
            end
        endcase
    end

endmodule
