module ingest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        sample_valid,
    output wire        sample_ready,
    input  wire [47:0] sample_data,
    input  wire [11:0] sample_tag,
    input  wire        sample_last,

    input  wire        cfg_enable,
    input  wire [23:0] cfg_load,
    input  wire        cfg_loaded,
    output reg         count_in,
    output reg         count_framing,

    output reg         train_valid,
    output reg  [4:0]  train_index,
    output reg  [47:0] train_data,
    output reg  [11:0] train_tag,
    output reg  [23:0] train_load,
    output reg         verdict_valid,
    output reg         verdict_commit,
    input  wire        train_busy,
    input  wire        factor_release,

    input  wire        raw_read_enable,
    input  wire        raw_read_buffer,
    input  wire [7:0]  raw_read_address,
    output wire [47:0] raw_read_data,
    input  wire        raw_release
);

    reg  [7:0]  index;
    reg         skipping;
    reg  [1:0]  committed;
    reg  [1:0]  unfactored;
    reg         write_buffer;

    reg         write_pending;
    reg         write_target;
    reg  [7:0]  write_address;
    reg         read_select_1;
    reg         read_select_2;
    reg         read_select_3;

    wire [47:0] read_data_0;
    wire [47:0] read_data_1;

    // acceptance; a burst starts only once the previous committed burst has left the factorizer,
    // so that bursts offered back to back never queue there and each keeps the latency budget.
    // The factorizer releases a burst after the last of the prefilter's jobs that it runs, so
    // those jobs never meet the next burst's factorization.
    wire first = (index == 8'd0) & ~skipping;
    wire start_held = ~cfg_enable | committed[1] | (unfactored != 2'd0);
    wire training_held = (index == 8'd61) & train_busy;

    assign sample_ready = cfg_loaded & ~(first ? start_held : training_held);

    wire accept = sample_valid & sample_ready;
    wire in_burst = accept & ~skipping;
    wire final_sample = index == 8'd147;
    wire verdict = in_burst & (sample_last | final_sample);
    wire commit = in_burst & sample_last & final_sample;
    wire training = in_burst & index >= 8'd61 & index <= 8'd86;
    wire [7:0] training_offset = index - 8'd61;

    // framing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 8'd0;
            skipping <= 1'b0;
        end else if (accept) begin
            if (skipping) begin
                skipping <= ~sample_last;
            end else if (sample_last | final_sample) begin
                index <= 8'd0;
                skipping <= ~sample_last;
            end else begin
                index <= index + 8'd1;
            end
        end
    end

    // raw buffer ownership
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= 2'd0;
            unfactored <= 2'd0;
            write_buffer <= 1'b0;
        end else begin
            committed <= committed + {1'b0, commit} - {1'b0, raw_release};
            unfactored <= unfactored + {1'b0, commit} - {1'b0, factor_release};
            if (commit)
                write_buffer <= ~write_buffer;
        end
    end

    // burst parameters
    always @(posedge clk) begin
        if (in_burst & first) begin
            train_tag <= sample_tag;
            train_load <= cfg_load;
        end
    end

    // verdict and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict_commit <= 1'b0;
            count_in <= 1'b0;
            count_framing <= 1'b0;
            train_valid <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            verdict_valid <= verdict;
            verdict_commit <= commit;
            count_in <= commit;
            count_framing <= verdict & ~commit;
            train_valid <= training;
            write_pending <= in_burst;
        end
    end

    // sample register, shared by the raw write and the training stream
    always @(posedge clk) begin
        if (in_burst) begin
            train_data <= sample_data;
            train_index <= training_offset[4:0];
            write_address <= index;
            write_target <= write_buffer;
        end
    end

    // raw buffers
    wire write_0 = write_pending & ~write_target;
    wire write_1 = write_pending & write_target;
    wire read_0 = raw_read_enable & ~raw_read_buffer;
    wire read_1 = raw_read_enable & raw_read_buffer;

    mem_sp_256x48 u_mem_i0 (
        .clk(clk),
        .enable(write_0 | read_0),
        .write(write_0),
        .address(write_0 ? write_address : raw_read_address),
        .write_data(train_data),
        .read_data(read_data_0)
    );

    mem_sp_256x48 u_mem_i1 (
        .clk(clk),
        .enable(write_1 | read_1),
        .write(write_1),
        .address(write_1 ? write_address : raw_read_address),
        .write_data(train_data),
        .read_data(read_data_1)
    );

    // read data arrives three edges after the request (wrapper input register, macro, capture register)
    always @(posedge clk) begin
        read_select_1 <= raw_read_buffer;
        read_select_2 <= read_select_1;
        read_select_3 <= read_select_2;
    end

    assign raw_read_data = read_select_3 ? read_data_1 : read_data_0;

endmodule
