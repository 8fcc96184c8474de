module reciprocal_sqrt #(
    parameter DIVIDE_BITS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [22:0] pivot,
    output wire        busy,
    output reg         done,
    output reg  [23:0] root
);

    // the root takes two quotient bits a root bit as soon as the divide has made them, up to two
    // root bits a cycle, so both recurrences run at once
    localparam [4:0] DIVIDE_LAST = 48 / DIVIDE_BITS - 1;

    reg        running;
    reg        dividing;
    reg [4:0]  divide_count;
    reg [4:0]  root_count;
    reg [22:0] divisor;
    reg [23:0] remainder;
    reg [5:0]  pending;
    reg [2:0]  pending_count;
    reg [26:0] root_remainder;

    reg [23:0]            partial;
    reg [23:0]            shifted;
    reg [DIVIDE_BITS-1:0] quotient_bits;
    reg [1:0]             take;
    reg [5:0]             window;
    reg [26:0]            trial_remainder;
    reg [26:0]            trial;
    reg [23:0]            next_root;
    reg [5:0]             next_pending;
    reg [2:0]             kept;
    integer               step;

    assign busy = running;

    // quotient bits of floor(2^54 / pivot)
    always @(*) begin
        partial = remainder;
        quotient_bits = {DIVIDE_BITS{1'b0}};
        for (step = DIVIDE_BITS - 1; step >= 0; step = step - 1) begin
            shifted = {partial[22:0], 1'b0};
            if (shifted >= {1'b0, divisor}) begin
                partial = shifted - {1'b0, divisor};
                quotient_bits[step] = 1'b1;
            end else begin
                partial = shifted;
            end
        end
    end

    // root bits of isqrt(quotient) from the quotient bits already made
    always @(*) begin
        if (pending_count >= 3'd4 && root_count <= 5'd22)
            take = 2'd2;
        else if (pending_count >= 3'd2 && root_count <= 5'd23)
            take = 2'd1;
        else
            take = 2'd0;

        trial_remainder = root_remainder;
        next_root = root;
        window = pending;
        for (step = 0; step < 2; step = step + 1) begin
            if (step < take) begin
                trial_remainder = {trial_remainder[24:0], window[5:4]};
                window = {window[3:0], 2'b00};
                trial = {1'b0, next_root, 2'b01};
                if (trial_remainder >= trial) begin
                    trial_remainder = trial_remainder - trial;
                    next_root = {next_root[22:0], 1'b1};
                end else begin
                    next_root = {next_root[22:0], 1'b0};
                end
            end
        end

        // new quotient bits go behind those left over
        kept = pending_count - {take, 1'b0};
        next_pending = window;
        if (dividing) begin
            for (step = 0; step < DIVIDE_BITS; step = step + 1) begin
                next_pending[5 - kept - step] = quotient_bits[DIVIDE_BITS - 1 - step];
            end
        end
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            dividing <= 1'b0;
            divide_count <= 5'd0;
            root_count <= 5'd0;
            pending_count <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start && !running) begin
                running <= 1'b1;
                dividing <= 1'b1;
                divide_count <= DIVIDE_LAST;
                root_count <= 5'd0;
                pending_count <= 3'd0;
            end else if (running) begin
                if (dividing) begin
                    divide_count <= divide_count - 5'd1;
                    if (divide_count == 5'd0)
                        dividing <= 1'b0;
                end
                root_count <= root_count + {3'd0, take};
                pending_count <= pending_count - {take, 1'b0} + (dividing ? DIVIDE_BITS[2:0] : 3'd0);
                if (root_count + {3'd0, take} == 5'd24) begin
                    running <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // datapath
    always @(posedge clk) begin
        if (start && !running) begin
            divisor <= pivot;
            remainder <= 24'd64;
            pending <= 6'd0;
            root <= 24'd0;
            root_remainder <= 27'd0;
        end else if (running) begin
            if (dividing)
                remainder <= partial;
            pending <= next_pending;
            root <= next_root;
            root_remainder <= trial_remainder;
        end
    end

endmodule
