// the data of each register crossing is held from the rise of the request until the
// acknowledge has dropped it, which is the condition of the qualified crossing
module holding_register_check #(
    parameter WIDTH = 8
) (
    input wire             clk,
    input wire             req,
    input wire [WIDTH-1:0] data_hold
);

    held: assert property (@(posedge clk) req && $past(req) |-> $stable(data_hold))
        else $error("holding register changed while its request was high");

endmodule

// the sample register of ingest feeds the raw buffers and the training copy, and moves only
// on an accepted sample of a burst
module sample_register_check (
    input wire        clk,
    input wire        in_burst,
    input wire [47:0] train_data
);

    moved_on_sample: assert property (@(posedge clk) !$past(in_burst) |-> $stable(train_data))
        else $error("sample register changed without an accepted sample");

endmodule

bind handshake_sender holding_register_check #(.WIDTH(WIDTH)) u_holding_check (
    .clk(clk),
    .req(req),
    .data_hold(data_hold)
);

bind ingest sample_register_check u_sample_check (
    .clk(clk),
    .in_burst(in_burst),
    .train_data(train_data)
);
