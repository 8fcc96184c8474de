`timescale 1ns/1ps

// unit probes; y_5 is formed on the factorizer, in its second program
`ifndef PROBE_Y5
`define PROBE_Y5 dut.u_factorizer.y_valid[5]
`endif
`define PROBE_ESTIMATE (dut.estimate_valid & dut.estimate_ready)
`define PROBE_FACTOR_OFFERED dut.factor_valid
`define PROBE_FACTOR (dut.factor_valid & dut.factor_ready)
`define PROBE_FRONT (dut.whitened_valid & dut.whitened_ready)
`define PROBE_WHITENER_END dut.samples_done
`define PROBE_FRONT_DONE dut.engine_front_done
`define PROBE_TRELLIS_OFFERED dut.burst_valid
`define PROBE_TRELLIS_END dut.burst_done

module stage_latency_tb;

  localparam real clk_half_ns = 3.205;
  localparam real cfg_half_ns = 10.0;
  localparam real drive_ns = 1.0;
  localparam int beats_per_burst = 116;
  localparam int burst_spacing = 3000;
  localparam int max_bursts = 64;

  // table rows
  localparam int stages = 10;
  localparam int y5_stage = 5;
  localparam int front_done_stage = 6;
  localparam string stage_name [stages] = '{
    "estimate accepted by the factorizer",
    "factorizer result offered (factor_valid)",
    "taps accepted by the prefilter (front pass)",
    "factorizer result accepted by the whitener",
    "whitener end (samples_done)",
    "prefilter y_5 known",
    "engine at its filter-pass wait (front done)",
    "burst offered to the trellis (burst_valid)",
    "trellis end (burst_done)",
    "last soft beat"
  };

  // a handshake counts at the edge that transfers, a flag at the edge that sets it
  localparam bit stage_handshake [stages] = '{1, 0, 1, 1, 0, 0, 0, 0, 0, 1};

  string cases = "tests/cases";
  string set_name = "workload";

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  always #(clk_half_ns) clk = ~clk;
  always #(cfg_half_ns) cfg_clk = ~cfg_clk;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [47:0] sample_data = '0;
  logic [11:0] sample_tag = '0;
  logic sample_last = 1'b0;
  wire sample_ready;
  wire soft_valid;
  logic soft_ready = 1'b1;
  wire [17:0] soft_data;
  wire [11:0] soft_tag;
  wire soft_first;
  wire soft_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  mignonette_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data(sample_data),
    .sample_tag(sample_tag),
    .sample_last(sample_last),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_tag(soft_tag),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("[cycle %0d] ERROR %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL stage latency: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_run();
  endtask

  // case set
  logic [63:0] in_lines [0:4095];
  logic [31:0] out_lines [0:4095];
  logic [31:0] load_lines [0:255];
  logic [31:0] length_lines [0:7];
  int transfers;
  int set_beats;
  int set_bursts;
  int first_line [0:max_bursts];

  task automatic read_set();
    string base;
    int count;
    base = {cases, "/", set_name};
    $readmemh({base, "_len.hex"}, length_lines);
    transfers = length_lines[0];
    set_beats = length_lines[1];
    set_bursts = length_lines[2];
    if ($isunknown(length_lines[4]) || set_bursts < 1 || set_bursts > max_bursts || transfers > 4096 ||
        length_lines[3] != set_bursts || length_lines[4] != 0 || set_beats != set_bursts * beats_per_burst)
      abandon({"set ", set_name, " must hold committed bursts alone"});
    $readmemh({base, "_in.hex"}, in_lines);
    $readmemh({base, "_out.hex"}, out_lines);
    $readmemh({base, "_load.hex"}, load_lines);
    count = 0;
    for (int line = 0; line < transfers; line++)
      if (in_lines[line][63] === 1'b1) begin
        first_line[count] = line;
        count++;
      end
    if (count != set_bursts) abandon($sformatf("%0d burst marks for %0d bursts", count, set_bursts));
    first_line[count] = transfers;
    for (int b = 0; b < set_bursts; b++)
      if (load_lines[b][23:0] !== 24'h000400) abandon("every burst must use the reset LOAD");
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(drive_ns);
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int waited = 0;
    cfg_step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 200) abandon($sformatf("no reg_ack at address %h", address));
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    cfg_step();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // the n-th event of a stage belongs to burst n
  longint last_sample [0:max_bursts-1];
  longint event_cycle [0:stages-1][0:max_bursts-1];
  int event_count [0:stages-1];
  bit previous [0:stages-1];
  int beat_count = 0;

  task automatic record(int stage, bit now, longint edge_cycle);
    if (now && (stage_handshake[stage] || !previous[stage])) begin
      if (event_count[stage] < max_bursts) event_cycle[stage][event_count[stage]] = edge_cycle;
      event_count[stage]++;
    end
    previous[stage] = now;
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      record(0, `PROBE_ESTIMATE === 1'b1, cycle + 1);
      record(1, `PROBE_FACTOR_OFFERED === 1'b1, cycle);
      record(2, `PROBE_FRONT === 1'b1, cycle + 1);
      record(3, `PROBE_FACTOR === 1'b1, cycle + 1);
      record(4, `PROBE_WHITENER_END === 1'b1, cycle);
      record(y5_stage, `PROBE_Y5 === 1'b1, cycle);
      record(front_done_stage, `PROBE_FRONT_DONE === 1'b1, cycle);
      record(7, `PROBE_TRELLIS_OFFERED === 1'b1, cycle);
      record(8, `PROBE_TRELLIS_END === 1'b1, cycle);
      record(9, soft_valid === 1'b1 && soft_ready && soft_last === 1'b1, cycle + 1);

      if (soft_valid === 1'b1 && soft_ready) begin
        if (beat_count >= set_beats) fail("beat beyond the expected ones");
        else if ({soft_last, soft_first, soft_tag, soft_data} !== out_lines[beat_count])
          fail($sformatf("beat %0d: got %h, expected %h", beat_count, {soft_last, soft_first, soft_tag, soft_data},
                         out_lines[beat_count]));
        beat_count++;
      end
    end
  end

  task automatic offer_burst(int b);
    for (int line = first_line[b]; line < first_line[b + 1]; line++) begin
      sample_valid = 1'b1;
      sample_data = in_lines[line][47:0];
      sample_tag = in_lines[line][59:48];
      sample_last = in_lines[line][60];
      do @(negedge clk); while (sample_ready !== 1'b1);
      if (line == first_line[b + 1] - 1) last_sample[b] = cycle + 1;
      @(posedge clk);
      #(drive_ns);
    end
    sample_valid = 1'b0;
    sample_last = 1'b0;
  endtask

  function automatic longint since_last(int stage, int b);
    return event_cycle[stage][b] - last_sample[b];
  endfunction

  task automatic print_table(int b, string title);
    longint earlier;
    $display("%s: burst %0d, last sample at cycle %0d", title, b, last_sample[b]);
    $display("  %-46s %8s %8s", "stage", "cycles", "step");
    earlier = 0;
    for (int stage = 0; stage < stages; stage++) begin
      if (stage == y5_stage || stage == front_done_stage) begin
        $display("  %-46s %8d %8s   (cycle %0d, %0d after the front pass start)", stage_name[stage],
                 since_last(stage, b), "", event_cycle[stage][b], event_cycle[stage][b] - event_cycle[2][b]);
      end else begin
        $display("  %-46s %8d %8d", stage_name[stage], since_last(stage, b), since_last(stage, b) - earlier);
        earlier = since_last(stage, b);
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int polls;
    longint start;
    int worst;
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("set=%s", set_name));
    for (int stage = 0; stage < stages; stage++) begin
      event_count[stage] = 0;
      previous[stage] = 1'b0;
    end
    read_set();

    #(203.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    polls = 0;
    do begin
      reg_access(1'b0, 8'h03, 32'h0, value);
      polls++;
      if (polls > 100) abandon($sformatf("STATUS stays at %h", value));
    end while (value !== 32'h3);

    @(posedge clk);
    #(drive_ns);
    start = cycle;
    for (int b = 0; b < set_bursts; b++) begin
      while (cycle < start + longint'(b) * burst_spacing) begin
        @(posedge clk);
        #(drive_ns);
      end
      offer_burst(b);
    end
    repeat (burst_spacing) @(posedge clk);

    // every probe once a burst
    for (int stage = 0; stage < stages; stage++)
      if (event_count[stage] != set_bursts)
        fail($sformatf("%s seen %0d times for %0d bursts", stage_name[stage], event_count[stage], set_bursts));
    if (beat_count != set_beats) fail($sformatf("%0d beats, expected %0d", beat_count, set_beats));
    if (errors != 0) finish_run();

    worst = 0;
    for (int b = 1; b < set_bursts; b++)
      if (since_last(stages - 1, b) > since_last(stages - 1, worst)) worst = b;
    for (int b = 0; b < set_bursts; b++)
      $display("burst %0d: last sample at cycle %0d, last beat %0d cycles after it", b, last_sample[b],
               since_last(stages - 1, b));
    print_table(0, "first burst");
    print_table(worst, "worst burst");
    finish_run();
  end

endmodule
