module registers (
    input  wire        clk,
    input  wire        cfg_clk,
    input  wire        rst_n_async,
    input  wire        cfg_rst_n_async,
    input  wire        test_mode,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        clk_rst_n,
    output wire        cfg_enable,
    output wire [23:0] cfg_load,
    output reg         cfg_loaded,

    input  wire        count_in,
    input  wire        count_out,
    input  wire        count_framing,
    input  wire        count_floored
);

    localparam [31:0] IDENTIFIER = 32'h4D455130;
    localparam [24:0] CONFIG_RESET = {1'b1, 24'h000400};

    wire cfg_rst_n;

    reset_sync u_reset_clk (
        .clk(clk),
        .reset_in_n(rst_n_async),
        .test_mode(test_mode),
        .reset_out_n(clk_rst_n)
    );

    reset_sync u_reset_cfg (
        .clk(cfg_clk),
        .reset_in_n(cfg_rst_n_async),
        .test_mode(test_mode),
        .reset_out_n(cfg_rst_n)
    );

    // each reset seen from the other clock, applied there as a synchronous clear
    wire cfg_running;
    wire clk_running;

    sync_2ff u_sync_cfg_reset (
        .clk(clk),
        .reset_n(rst_n_async),
        .clear(1'b0),
        .data_in(cfg_rst_n_async),
        .data_out(cfg_running)
    );

    sync_2ff u_sync_clk_reset (
        .clk(cfg_clk),
        .reset_n(cfg_rst_n_async),
        .clear(1'b0),
        .data_in(rst_n_async),
        .data_out(clk_running)
    );

    wire clk_link_clear = ~cfg_running;
    wire cfg_link_clear = ~clk_running;

    // register port
    reg         control_enable;
    reg  [23:0] load;
    reg         pending;
    reg         synced;
    reg  [31:0] read_value;
    wire [63:0] snapshot;
    wire        config_ready;
    wire        config_delivered;
    wire        config_req;
    wire [24:0] config_hold;
    wire        config_ack;

    wire request = reg_req & ~reg_ack;
    wire write_control = request & reg_write & (reg_addr == 8'h01);
    wire write_load = request & reg_write & (reg_addr == 8'h02);

    always @* begin
        case (reg_addr)
            8'h00: read_value = IDENTIFIER;
            8'h01: read_value = {31'd0, control_enable};
            8'h02: read_value = {8'd0, load};
            8'h03: read_value = {30'd0, clk_running, synced & ~pending & clk_running};
            8'h04: read_value = {16'd0, snapshot[15:0]};
            8'h05: read_value = {16'd0, snapshot[31:16]};
            8'h06: read_value = {16'd0, snapshot[47:32]};
            8'h07: read_value = {16'd0, snapshot[63:48]};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= request;
            reg_rdata <= (request & ~reg_write) ? read_value : 32'd0;
        end
    end

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            control_enable <= CONFIG_RESET[24];
            load <= CONFIG_RESET[23:0];
        end else begin
            if (write_control) begin
                control_enable <= reg_wdata[0];
            end
            if (write_load) begin
                load <= reg_wdata[23:0];
            end
        end
    end

    // configuration crossing, resent after either reset
    wire config_start = pending & config_ready;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            pending <= 1'b1;
            synced <= 1'b0;
        end else if (cfg_link_clear) begin
            pending <= 1'b1;
            synced <= 1'b0;
        end else begin
            if (write_control | write_load) begin
                pending <= 1'b1;
            end else if (config_start) begin
                pending <= 1'b0;
            end
            if (config_start) begin
                synced <= 1'b0;
            end else if (config_delivered) begin
                synced <= 1'b1;
            end
        end
    end

    handshake_sender #(
        .WIDTH(25)
    ) u_config_sender (
        .clk(cfg_clk),
        .reset_n(cfg_rst_n),
        .clear(cfg_link_clear),
        .send(pending),
        .data_in({control_enable, load}),
        .ack_async(config_ack),
        .ready(config_ready),
        .delivered(config_delivered),
        .req(config_req),
        .data_hold(config_hold)
    );

    wire config_captured;

    handshake_receiver #(
        .WIDTH(25),
        .RESET_VALUE(CONFIG_RESET)
    ) u_config_receiver (
        .clk(clk),
        .reset_n(clk_rst_n),
        .clear(clk_link_clear),
        .req_async(config_req),
        .data_async(config_hold),
        .captured(config_captured),
        .ack(config_ack),
        .data_out({cfg_enable, cfg_load})
    );

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            cfg_loaded <= 1'b0;
        end else if (clk_link_clear) begin
            cfg_loaded <= 1'b0;
        end else if (config_captured) begin
            cfg_loaded <= 1'b1;
        end
    end

    // counters
    reg [15:0] bursts_in;
    reg [15:0] bursts_out;
    reg [15:0] framing_errors;
    reg [15:0] floored_pivots;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            bursts_in <= 16'd0;
            bursts_out <= 16'd0;
            framing_errors <= 16'd0;
            floored_pivots <= 16'd0;
        end else begin
            if (count_in) begin
                bursts_in <= bursts_in + 16'd1;
            end
            if (count_out) begin
                bursts_out <= bursts_out + 16'd1;
            end
            if (count_framing) begin
                framing_errors <= framing_errors + 16'd1;
            end
            if (count_floored) begin
                floored_pivots <= floored_pivots + 16'd1;
            end
        end
    end

    // counter snapshots, sent again as soon as each one lands
    wire        snapshot_req;
    wire [63:0] snapshot_hold;
    wire        snapshot_ack;

    handshake_sender #(
        .WIDTH(64)
    ) u_snapshot_sender (
        .clk(clk),
        .reset_n(clk_rst_n),
        .clear(clk_link_clear),
        .send(1'b1),
        .data_in({floored_pivots, framing_errors, bursts_out, bursts_in}),
        .ack_async(snapshot_ack),
        .ready(),
        .delivered(),
        .req(snapshot_req),
        .data_hold(snapshot_hold)
    );

    handshake_receiver #(
        .WIDTH(64)
    ) u_snapshot_receiver (
        .clk(cfg_clk),
        .reset_n(cfg_rst_n),
        .clear(cfg_link_clear),
        .req_async(snapshot_req),
        .data_async(snapshot_hold),
        .captured(),
        .ack(snapshot_ack),
        .data_out(snapshot)
    );

endmodule
