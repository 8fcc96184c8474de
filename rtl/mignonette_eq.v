module mignonette_eq #(
    parameter TRELLIS_STATES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    input  wire        sample_valid,
    output wire        sample_ready,
    input  wire [47:0] sample_data,
    input  wire [11:0] sample_tag,
    input  wire        sample_last,

    output wire        soft_valid,
    input  wire        soft_ready,
    output wire [17:0] soft_data,
    output wire [11:0] soft_tag,
    output wire        soft_first,
    output wire        soft_last,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire         clk_rst_n;
    wire         cfg_enable;
    wire [23:0]  cfg_load;
    wire         cfg_loaded;
    wire         count_in;
    wire         count_out;
    wire         count_framing;
    wire         count_floored;

    // ingest to estimator
    wire         train_valid;
    wire [4:0]   train_index;
    wire [47:0]  train_data;
    wire [11:0]  train_tag;
    wire [23:0]  train_load;
    wire         verdict_valid;
    wire         verdict_commit;
    wire         train_busy;

    // raw buffers
    wire         raw_read_enable;
    wire         raw_read_buffer;
    wire [7:0]   raw_read_address;
    wire [47:0]  raw_read_data;
    wire         raw_release;

    // estimator to factorizer
    wire         estimate_valid;
    wire         estimate_ready;
    wire [511:0] estimate_cov;
    wire [319:0] estimate_taps;
    wire [11:0]  estimate_tag;

    // factorizer to whitener
    wire         factor_valid;
    wire         factor_ready;
    wire [255:0] factor_g;
    wire [319:0] factor_taps;
    wire [11:0]  factor_tag;

    // whitener to prefilter
    wire         whitened_valid;
    wire         whitened_ready;
    wire [215:0] whitened_g;
    wire [11:0]  whitened_tag;
    wire [5:0]   products_valid;
    wire [275:0] products;
    wire [4:0]   products_shift;
    wire [39:0]  products_cross;
    wire [37:0]  products_tail;
    wire         z_valid;
    wire [7:0]   z_address;
    wire [63:0]  z_word;
    wire         stream_write_request;
    wire [7:0]   stream_write_address;
    wire [63:0]  stream_write_data;
    wire         stream_write_grant;
    wire         stream_busy;
    wire         samples_done;
    wire         filter_enable;
    wire         filter_write;
    wire [7:0]   filter_address;
    wire [63:0]  filter_data;

    // prefilter jobs on the factorizer
    wire         engine_start;
    wire         engine_filter;
    wire         engine_front_done;
    wire         engine_done;
    wire         engine_rows_ready;
    wire [23:0]  engine_gain;
    wire [143:0] engine_end_gains;
    wire         engine_result_valid;
    wire [4:0]   engine_result_target;
    wire [2:0]   engine_result_row;
    wire [63:0]  engine_result;

    // prefilter to trellis, and the trellis's reads of the W buffer
    wire         burst_valid;
    wire         burst_done;
    wire [11:0]  burst_tag;
    wire [263:0] burst_taps;
    wire         end_tap_write;
    wire [2:0]   end_tap_row;
    wire [2:0]   end_tap_index;
    wire [43:0]  end_tap_value;
    wire         w_read_enable;
    wire [7:0]   w_read_address;
    wire [63:0]  w_read_data;

    // trellis to traceback
    wire         t_write_enable;
    wire [6:0]   t_write_address;
    wire [127:0] t_write_data;
    wire         trace_start;
    wire [11:0]  trace_tag;
    wire         trace_busy;

    // chains are stitched after placement
    assign scan_out = 16'b0;

    registers u_registers (
        .clk(clk),
        .cfg_clk(cfg_clk),
        .rst_n_async(rst_n),
        .cfg_rst_n_async(cfg_rst_n),
        .test_mode(test_mode),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk_rst_n(clk_rst_n),
        .cfg_enable(cfg_enable),
        .cfg_load(cfg_load),
        .cfg_loaded(cfg_loaded),
        .count_in(count_in),
        .count_out(count_out),
        .count_framing(count_framing),
        .count_floored(count_floored)
    );

    ingest u_ingest (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .sample_valid(sample_valid),
        .sample_ready(sample_ready),
        .sample_data(sample_data),
        .sample_tag(sample_tag),
        .sample_last(sample_last),
        .cfg_enable(cfg_enable),
        .cfg_load(cfg_load),
        .cfg_loaded(cfg_loaded),
        .count_in(count_in),
        .count_framing(count_framing),
        .train_valid(train_valid),
        .train_index(train_index),
        .train_data(train_data),
        .train_tag(train_tag),
        .train_load(train_load),
        .verdict_valid(verdict_valid),
        .verdict_commit(verdict_commit),
        .train_busy(train_busy),
        .factor_release(engine_done),
        .raw_read_enable(raw_read_enable),
        .raw_read_buffer(raw_read_buffer),
        .raw_read_address(raw_read_address),
        .raw_read_data(raw_read_data),
        .raw_release(raw_release)
    );

    estimator u_estimator (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .train_valid(train_valid),
        .train_index(train_index),
        .train_data(train_data),
        .train_tag(train_tag),
        .train_load(train_load),
        .verdict_valid(verdict_valid),
        .verdict_commit(verdict_commit),
        .train_busy(train_busy),
        .estimate_valid(estimate_valid),
        .estimate_ready(estimate_ready),
        .estimate_cov(estimate_cov),
        .estimate_taps(estimate_taps),
        .estimate_tag(estimate_tag)
    );

    factorizer u_factorizer (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .estimate_valid(estimate_valid),
        .estimate_ready(estimate_ready),
        .estimate_cov(estimate_cov),
        .estimate_taps(estimate_taps),
        .estimate_tag(estimate_tag),
        .factor_valid(factor_valid),
        .factor_ready(factor_ready),
        .factor_g(factor_g),
        .factor_taps(factor_taps),
        .factor_tag(factor_tag),
        .count_floored(count_floored),
        .engine_start(engine_start),
        .products_valid(products_valid),
        .products(products),
        .products_shift(products_shift),
        .products_cross(products_cross),
        .products_tail(products_tail),
        .engine_filter(engine_filter),
        .engine_front_done(engine_front_done),
        .engine_done(engine_done),
        .engine_rows_ready(engine_rows_ready),
        .engine_gain(engine_gain),
        .engine_end_gains(engine_end_gains),
        .engine_result_valid(engine_result_valid),
        .engine_result_target(engine_result_target),
        .engine_result_row(engine_result_row),
        .engine_result(engine_result)
    );

    whitener u_whitener (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .factor_valid(factor_valid),
        .factor_ready(factor_ready),
        .factor_g(factor_g),
        .factor_taps(factor_taps),
        .factor_tag(factor_tag),
        .raw_read_enable(raw_read_enable),
        .raw_read_buffer(raw_read_buffer),
        .raw_read_address(raw_read_address),
        .raw_read_data(raw_read_data),
        .raw_release(raw_release),
        .whitened_valid(whitened_valid),
        .whitened_ready(whitened_ready),
        .whitened_g(whitened_g),
        .whitened_tag(whitened_tag),
        .products_valid(products_valid),
        .products(products),
        .products_shift(products_shift),
        .products_cross(products_cross),
        .products_tail(products_tail),
        .z_valid(z_valid),
        .z_address(z_address),
        .z_word(z_word),
        .stream_write_request(stream_write_request),
        .stream_write_address(stream_write_address),
        .stream_write_data(stream_write_data),
        .stream_write_grant(stream_write_grant),
        .stream_busy(stream_busy),
        .samples_done(samples_done),
        .filter_enable(filter_enable),
        .filter_write(filter_write),
        .filter_address(filter_address),
        .filter_data(filter_data),
        .burst_valid(burst_valid),
        .w_read_enable(w_read_enable),
        .w_read_address(w_read_address),
        .w_read_data(w_read_data)
    );

    prefilter u_prefilter (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .whitened_valid(whitened_valid),
        .whitened_ready(whitened_ready),
        .whitened_g(whitened_g),
        .whitened_tag(whitened_tag),
        .products_valid(products_valid),
        .products_shift(products_shift),
        .z_valid(z_valid),
        .z_address(z_address),
        .z_word(z_word),
        .stream_write_request(stream_write_request),
        .stream_write_address(stream_write_address),
        .stream_write_data(stream_write_data),
        .stream_write_grant(stream_write_grant),
        .stream_busy(stream_busy),
        .samples_done(samples_done),
        .filter_enable(filter_enable),
        .filter_write(filter_write),
        .filter_address(filter_address),
        .filter_data(filter_data),
        .w_read_data(w_read_data),
        .engine_start(engine_start),
        .engine_filter(engine_filter),
        .engine_front_done(engine_front_done),
        .engine_done(engine_done),
        .engine_rows_ready(engine_rows_ready),
        .engine_gain(engine_gain),
        .engine_end_gains(engine_end_gains),
        .engine_result_valid(engine_result_valid),
        .engine_result_target(engine_result_target),
        .engine_result_row(engine_result_row),
        .engine_result(engine_result),
        .burst_valid(burst_valid),
        .burst_done(burst_done),
        .burst_tag(burst_tag),
        .burst_taps(burst_taps),
        .end_tap_write(end_tap_write),
        .end_tap_row(end_tap_row),
        .end_tap_index(end_tap_index),
        .end_tap_value(end_tap_value)
    );

    trellis #(
        .TRELLIS_STATES(TRELLIS_STATES)
    ) u_trellis (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .burst_valid(burst_valid),
        .burst_done(burst_done),
        .burst_taps(burst_taps),
        .end_tap_write(end_tap_write),
        .end_tap_row(end_tap_row),
        .end_tap_index(end_tap_index),
        .end_tap_value(end_tap_value),
        .burst_tag(burst_tag),
        .w_read_enable(w_read_enable),
        .w_read_address(w_read_address),
        .w_read_data(w_read_data),
        .t_write_enable(t_write_enable),
        .t_write_address(t_write_address),
        .t_write_data(t_write_data),
        .trace_start(trace_start),
        .trace_tag(trace_tag),
        .trace_busy(trace_busy)
    );

    traceback #(
        .TRELLIS_STATES(TRELLIS_STATES)
    ) u_traceback (
        .clk(clk),
        .rst_n(clk_rst_n),
        .test_mode(test_mode),
        .t_write_enable(t_write_enable),
        .t_write_address(t_write_address),
        .t_write_data(t_write_data),
        .trace_start(trace_start),
        .trace_tag(trace_tag),
        .trace_busy(trace_busy),
        .soft_valid(soft_valid),
        .soft_ready(soft_ready),
        .soft_data(soft_data),
        .soft_tag(soft_tag),
        .soft_first(soft_first),
        .soft_last(soft_last),
        .count_out(count_out)
    );

endmodule
