module handshake_receiver #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             clear,
    input  wire             req_async,
    input  wire [WIDTH-1:0] data_async,
    output wire             captured,
    output reg              ack,
    output reg  [WIDTH-1:0] data_out
);

    wire req;

    sync_2ff u_sync_req (
        .clk(clk),
        .reset_n(reset_n),
        .clear(clear),
        .data_in(req_async),
        .data_out(req)
    );

    assign captured = req & ~ack;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ack <= 1'b0;
        end else if (clear) begin
            ack <= 1'b0;
        end else begin
            ack <= req;
        end
    end

    // the sender holds data_async from the rise of req until ack returns
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            data_out <= RESET_VALUE;
        end else if (clear) begin
            data_out <= RESET_VALUE;
        end else if (captured) begin
            data_out <= data_async;
        end
    end

endmodule
