module handshake_sender #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             clear,
    input  wire             send,
    input  wire [WIDTH-1:0] data_in,
    input  wire             ack_async,
    output wire             ready,
    output wire             delivered,
    output reg              req,
    output reg  [WIDTH-1:0] data_hold
);

    wire ack;

    sync_2ff u_sync_ack (
        .clk(clk),
        .reset_n(reset_n),
        .clear(clear),
        .data_in(ack_async),
        .data_out(ack)
    );

    assign ready = ~req & ~ack & ~clear;
    assign delivered = req & ack;

    wire start = send & ready;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            req <= 1'b0;
        end else if (clear) begin
            req <= 1'b0;
        end else if (start) begin
            req <= 1'b1;
        end else if (ack) begin
            req <= 1'b0;
        end
    end

    // no reset, so a reset in mid-transfer leaves the value whole
    always @(posedge clk) begin
        if (start) begin
            data_hold <= data_in;
        end
    end

endmodule
