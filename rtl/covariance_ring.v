module covariance_ring (
    input  wire                clk,
    input  wire                test_mode,
    input  wire                load,
    input  wire [127:0]        initial_values,
    input  wire                step,
    input  wire signed [28:0]  term,
    output wire [127:0]        values
);

    reg  [127:0] slots;
    wire         ring_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(load | step),
        .test_mode(test_mode),
        .gated_clk(ring_clk)
    );

    // saturating add at the head
    wire signed [31:0] head = slots[31:0];
    wire signed [32:0] total = {head[31], head} + {{4{term[28]}}, term};
    wire positive_overflow = ~total[32] & total[31];
    wire negative_overflow = total[32] & ~total[31];
    wire [31:0] saturated = positive_overflow ? 32'h7fffffff
                          : negative_overflow ? 32'h80000000
                          : total[31:0];

    // the sum goes to the tail, so four steps bring every slot back to its place
    always @(posedge ring_clk) begin
        slots <= load ? initial_values : {saturated, slots[127:32]};
    end

    assign values = slots;

endmodule
