`timescale 1ns/1ps

module mignonette_eq_tb;

  localparam int beats_per_burst = 116;
  localparam real reset_ns = 160.0;
  localparam real cfg_period_ns = 20.0;
  localparam real crossing_ns = 24 * cfg_period_ns;
  localparam int latency_limit = 1500;
  localparam int burst_limit = 3000;
  localparam real drive_ns = 1.0;

  localparam logic [7:0] addr_id = 8'h00;
  localparam logic [7:0] addr_control = 8'h01;
  localparam logic [7:0] addr_load = 8'h02;
  localparam logic [7:0] addr_status = 8'h03;
  localparam logic [7:0] addr_bursts_in = 8'h04;
  localparam logic [7:0] addr_bursts_out = 8'h05;
  localparam logic [7:0] addr_framing = 8'h06;
  localparam logic [7:0] addr_floored = 8'h07;
  localparam logic [31:0] id_value = 32'h4D455130;
  localparam logic [23:0] load_default = 24'h000400;

  // the design's own default is 4 states; the 8-state build defines the macro
`ifdef TRELLIS_STATES
  localparam int trellis_states = `TRELLIS_STATES;
`else
  localparam int trellis_states = 4;
`endif

  // rst_n in cycles after a burst's last sample, from past the whitener's end (budget 745) to before
  // the earliest first beat (the filter pass, 259 cycles without a hold, and 122 trellis steps later)
  localparam int prefilter_first = 800;
  localparam int prefilter_last = 1000;
  localparam int prefilter_step = 25;

  // cycles that an offered sample must wait before the input counts as backed up
  localparam int backed_up_cycles = 3000;

  // a factorizer that took a burst while the burst ahead still waited for its filter pass would
  // leave it when the engine reaches its filter-pass wait, X_f cycles after the last sample, and
  // accept a burst every X_f + 148 cycles; the hold ends one such period after the fifth burst would
  // have left it, so its release meets a Cholesky
  localparam int unheld_factorizer_exit = 748;
  localparam int unheld_accept_period = unheld_factorizer_exit + 148;
  localparam int release_hold_cycles = 4 * unheld_accept_period + 147 + unheld_factorizer_exit + unheld_accept_period;

  // one burst ahead of the factorizer's exit, one in each W buffer and one in each T buffer
  localparam int in_flight_limit = 5;

  // register crossing at clk periods above cfg_clk's, besides +period_ns
  localparam real slow_periods_ns [2] = '{30.0, 23.0};
  localparam int pulse_trials = 6;
  localparam int triple_trials = 3;

  // the watchdog's default at the nominal clk period, stretched for a slower one
  localparam real nominal_period_ns = 6.41;
  localparam real watchdog_nominal_us = 1500.0;

  typedef int burst_list [$];

  string test = "workload";
  int unsigned seed = 1;
  real period_ns = nominal_period_ns;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real clk_edge_ns = 0.0;
  real cfg_edge_ns = 0.0;
  real cfg_toggle_ns = 0.0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // inputs change drive_ns after a rising edge and outputs are sampled at the falling edge,
  // which keeps the bench free of races with the design's flops in every simulator
  task automatic clk_tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(drive_ns);
  endtask

  function automatic bit at_clk_drive();
    real offset;
    offset = $realtime - clk_edge_ns - drive_ns;
    return clk === 1'b1 && offset < 0.0005 && offset > -0.0005;
  endfunction

  function automatic bit at_cfg_drive();
    real offset;
    offset = $realtime - cfg_edge_ns - drive_ns;
    return cfg_clk === 1'b1 && offset < 0.0005 && offset > -0.0005;
  endfunction

  function automatic real edge_distance(real time_ns, real edge_ns, real period);
    real phase;
    phase = time_ns - edge_ns;
    phase -= period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // design
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic sample_valid = 1'b0;
  logic [47:0] sample_data = '0;
  logic [11:0] sample_tag = '0;
  logic sample_last = 1'b0;
  wire sample_ready;
  wire soft_valid;
  logic soft_ready = 1'b0;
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

  mignonette_eq
`ifdef TRELLIS_STATES
    #(.TRELLIS_STATES(`TRELLIS_STATES))
`endif
    dut (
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

  // errors
  int errors = 0;
  int mismatches = 0;

  task automatic fail(string message);
    errors++;
    if (errors - mismatches <= 40) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endtask

  task automatic mismatch(string message);
    mismatches++;
    errors++;
    if (mismatches <= 10) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d of them beat mismatches", test, errors, mismatches);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_run();
  endtask

  // random numbers, the same in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_offset_ns(real span);
    return 0.3 + (span - 0.6) * real'(random_word() % 1000) / 1000.0;
  endfunction

  // case sets
  logic [63:0] in_mem [0:8191];
  logic [31:0] out_mem [0:8191];
  logic [31:0] load_mem [0:255];
  logic [31:0] len_mem [0:7];
  logic [11:0] check_mem [0:8191];
  int start_line [0:256];
  string set_name;
  int in_lines;
  int out_lines;
  int set_bursts;
  int set_committed;
  int set_framing;
  int set_floored;
  int set_checks;
  bit set_simple;

  task automatic load_set(string name);
    string base;
    int count;
    base = {"tests/cases/", name};
    $readmemh({base, "_len.hex"}, len_mem);
    in_lines = len_mem[0];
    out_lines = len_mem[1];
    set_bursts = len_mem[2];
    set_committed = len_mem[3];
    set_framing = len_mem[4];
    set_floored = len_mem[5];
    set_checks = len_mem[6];
    if (in_lines < 1 || in_lines > 8192 || out_lines > 8192 || set_bursts < 1 || set_bursts > 256)
      abandon($sformatf("case set %s has sizes out of range", name));
    if (set_checks != 0 && set_checks != out_lines)
      abandon($sformatf("case set %s has %0d check lines for %0d beats", name, set_checks, out_lines));
    $readmemh({base, "_in.hex"}, in_mem);
    $readmemh({base, "_out.hex"}, out_mem);
    $readmemh({base, "_load.hex"}, load_mem);
    for (int line = 0; line < out_lines; line++) check_mem[line] = '0;
    if (set_checks != 0) $readmemh({base, "_check.hex"}, check_mem);
    set_name = name;
    count = 0;
    for (int line = 0; line < in_lines; line++)
      if (in_mem[line][63]) begin
        if (count < 256) start_line[count] = line;
        count++;
      end
    if (count != set_bursts || !in_mem[0][63])
      abandon($sformatf("case set %s: %0d burst marks, %0d bursts listed", name, count, set_bursts));
    start_line[count] = in_lines;
    set_simple = set_framing == 0 && set_committed == set_bursts && out_lines == set_bursts * beats_per_burst;
  endtask

  function automatic burst_list every_burst();
    burst_list order;
    for (int b = 0; b < set_bursts; b++) order.push_back(b);
    return order;
  endfunction

  function automatic burst_list one_burst(int b);
    burst_list order;
    order.push_back(b);
    return order;
  endfunction

  // expectations and tallies
  // each entry holds the beat in bits 31:0 and its check word in bits 43:32
  logic [43:0] expect_q [$];
  real commit_ns [$];
  longint commit_cycle [$];
  real last_beat_ns [$];
  longint last_beat_cycle [$];
  int tally_in = 0;
  int tally_framing = 0;
  int tally_floored = 0;
  bit floored_known = 1;
  int max_latency = 0;
  int bursts_out = 0;
  int bursts_started = 0;
  int in_flight_base = 0;
  bit in_flight_check = 0;
  int most_in_flight = 0;
  longint release_cycle = -1;
  int latency_after_release = 0;
  int beat_index = 0;
  int beats_total = 0;
  int dropped_beats = 0;

  task automatic expect_burst(int b);
    for (int i = 0; i < beats_per_burst; i++)
      expect_q.push_back({check_mem[b * beats_per_burst + i], out_mem[b * beats_per_burst + i]});
  endtask

  task automatic expect_set();
    for (int i = 0; i < out_lines; i++) expect_q.push_back({check_mem[i], out_mem[i]});
  endtask

  function automatic int count_until(real times [$], real limit);
    int count = 0;
    foreach (times[i]) if (times[i] <= limit) count++;
    return count;
  endfunction

  // soft-value monitor
  bit checking = 0;
  bit holding = 0;
  logic [31:0] held_beat;

  // soft-value format: three odd values in 8PSK, the GMSK bit alone with an odd value in GMSK
  int gmsk_beats = 0;
  int psk_beats = 0;

  task automatic check_format(logic [31:0] beat);
    if (beat[29] === 1'b0) begin
      gmsk_beats++;
      if (beat[17:6] !== 12'h0 || beat[0] !== 1'b1)
        fail($sformatf("GMSK beat with data %h, expected an odd first field and zero in the others", beat[17:0]));
    end else begin
      psk_beats++;
      if (beat[0] !== 1'b1 || beat[6] !== 1'b1 || beat[12] !== 1'b1)
        fail($sformatf("8PSK beat with data %h, expected three odd fields", beat[17:0]));
    end
  endtask

  // directed expectations that hold whatever the model gives: the sign of a soft value against the
  // bit that was sent, and a small magnitude for a point on that bit's decision boundary
  int sign_checks = 0;
  int small_checks = 0;
  int listed_signs = 0;
  int listed_smalls = 0;

  // the checks that the check words of the set just loaded ask for
  task automatic list_checks();
    for (int line = 0; line < set_checks; line++)
      for (int b = 0; b < 3; b++) begin
        listed_signs += check_mem[line][4 + b];
        listed_smalls += check_mem[line][8 + b];
      end
  endtask

  task automatic check_directed(logic [17:0] data, logic [11:0] check);
    logic signed [5:0] value;
    for (int b = 0; b < 3; b++) begin
      value = data[6 * b +: 6];
      if (check[4 + b]) begin
        sign_checks++;
        if ((value < 0) != check[b])
          fail($sformatf("beat %0d of burst %0d: d%0d soft value %0d, expected bit %b", beat_index, bursts_out,
            b, value, check[b]));
      end
      if (check[8 + b]) begin
        small_checks++;
        if (value > 3 || value < -3)
          fail($sformatf("beat %0d of burst %0d: d%0d soft value %0d on its decision boundary, expected -3 to 3",
            beat_index, bursts_out, b, value));
      end
    end
  endtask

  task automatic take_beat(logic [31:0] beat);
    logic [43:0] entry;
    logic [31:0] want;
    longint committed;
    longint latency;
    beats_total++;
    check_format(beat);
    if (expect_q.size() == 0) begin
      fail($sformatf("extra beat %h (data %h tag %h first %b last %b)", beat, beat[17:0], beat[29:18], beat[30], beat[31]));
      return;
    end
    entry = expect_q.pop_front();
    want = entry[31:0];
    check_directed(beat[17:0], entry[43:32]);
    if (beat !== want)
      mismatch($sformatf("beat %0d of burst %0d: data %h tag %h first %b last %b, expected data %h tag %h first %b last %b",
        beat_index, bursts_out, beat[17:0], beat[29:18], beat[30], beat[31],
        want[17:0], want[29:18], want[30], want[31]));
    beat_index++;
    if (beat[31] === 1'b1) begin
      bursts_out++;
      beat_index = 0;
      last_beat_ns.push_back(clk_edge_ns + period_ns);
      last_beat_cycle.push_back(cycle + 1);
      if (commit_cycle.size() > 0) begin
        committed = commit_cycle.pop_front();
        latency = cycle + 1 - committed;
        if (latency > longint'(max_latency)) max_latency = int'(latency);
        if (release_cycle >= 0 && committed > release_cycle && latency > longint'(latency_after_release))
          latency_after_release = int'(latency);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (rst_n !== 1'b1) begin
        if (sample_ready !== 1'b0 || soft_valid !== 1'b0)
          fail($sformatf("sample_ready %b soft_valid %b during rst_n", sample_ready, soft_valid));
        holding = 0;
      end else begin
        if ($isunknown({sample_ready, soft_valid}))
          fail($sformatf("sample_ready %b soft_valid %b unknown", sample_ready, soft_valid));
        if (holding && (soft_valid !== 1'b1 || {soft_last, soft_first, soft_tag, soft_data} !== held_beat))
          fail("soft beat withdrawn or changed before soft_ready");
        if (soft_valid === 1'b1 && soft_ready === 1'b1) take_beat({soft_last, soft_first, soft_tag, soft_data});
        holding = soft_valid === 1'b1 && soft_ready !== 1'b1;
        held_beat = {soft_last, soft_first, soft_tag, soft_data};
      end
    end
  end

  // register port monitor
  bit request_seen = 0;
  bit ack_seen = 0;

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (cfg_rst_n !== 1'b1 && reg_ack !== 1'b0) fail("reg_ack high during cfg_rst_n");
      if (reg_ack === 1'b1 && ack_seen) fail("reg_ack high two cycles in a row");
      if (reg_ack === 1'b1 && !request_seen) fail("reg_ack without a request");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    ack_seen = reg_ack === 1'b1;
  end

  // taken at the rising edge, because a request right after cfg_rst_n can start in mid-cycle
  always @(posedge cfg_clk) request_seen = reg_req === 1'b1 && !ack_seen;

  // register master
  bit reg_busy = 0;
  bit junk_idle = 0;
  real reg_start_ns = 0.0;
  real reg_ack_ns = 0.0;
  real cfg_release_ns = 0.0;
  logic [23:0] load_value = load_default;
  real load_ack_ns = -1.0e9;

  task automatic reg_idle();
    logic [31:0] junk;
    reg_req = 1'b0;
    if (junk_idle) begin
      junk = random_word();
      reg_write = junk[0];
      reg_addr = junk[15:8];
      reg_wdata = random_word();
    end else begin
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int edges;
    while (reg_busy) cfg_tick();
    reg_busy = 1;
    if (!at_cfg_drive()) cfg_tick();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : (junk_idle ? random_word() : 32'h0);
    reg_start_ns = $realtime;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (edges > 400) abandon($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
    end while (reg_ack !== 1'b1);
    // the block may still be leaving reset for a request right after cfg_rst_n
    if (edges != 2 && reg_start_ns > cfg_release_ns + 4 * cfg_period_ns)
      fail($sformatf("reg_ack for address %h came %0d cycles after the request was sampled", addr, edges - 1));
    rdata = reg_rdata;
    cfg_tick();
    reg_ack_ns = cfg_edge_ns;
    if (write && addr == addr_load) begin
      load_value = wdata[23:0];
      load_ack_ns = reg_ack_ns;
    end
    reg_idle();
    reg_busy = 0;
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic reg_write_value(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== want) fail($sformatf("%s: address %h reads %h, expected %h", what, addr, value, want));
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) cfg_tick();
  endtask

  task automatic wait_until_ns(real limit);
    if (!at_cfg_drive()) cfg_tick();
    while ($realtime < limit) cfg_tick();
  endtask

  task automatic wait_status(logic [31:0] want, string what);
    logic [31:0] value;
    for (int i = 0; i < 150; i++) begin
      reg_read(addr_status, value);
      if (value === want) return;
    end
    fail($sformatf("%s: STATUS stays %h, expected %h", what, value, want));
  endtask

  task automatic expect_count(logic [7:0] addr, int want, string what);
    expect_reg(addr, want & 32'hffff, what);
  endtask

  task automatic expect_count_between(logic [7:0] addr, real times [$], string what);
    logic [31:0] value;
    int low;
    int high;
    reg_read(addr, value);
    low = count_until(times, reg_start_ns - crossing_ns);
    high = count_until(times, reg_ack_ns);
    if (value[31:16] !== 16'h0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("%s: reads %h, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic check_counters(string what);
    real latest;
    latest = 0.0;
    if (commit_ns.size() > 0) latest = commit_ns[$];
    if (last_beat_ns.size() > 0 && last_beat_ns[$] > latest) latest = last_beat_ns[$];
    wait_until_ns(latest + crossing_ns + cfg_period_ns);
    expect_count(addr_bursts_in, tally_in, {what, " BURSTS_IN"});
    expect_count(addr_bursts_out, tally_in, {what, " BURSTS_OUT"});
    expect_count(addr_framing, tally_framing, {what, " FRAMING_ERRORS"});
    if (floored_known) expect_count(addr_floored, tally_floored, {what, " FLOORED_PIVOTS"});
    expect_reg(addr_status, 32'h3, {what, " STATUS"});
    if (bursts_out != tally_in) fail($sformatf("%s: %0d bursts left, %0d committed", what, bursts_out, tally_in));
  endtask

  // sample driver
  int gap_mode = 0;
  bit abort_input = 0;
  bit load_writing = 0;
  int active_burst = -1;
  int active_sample = -1;
  int list_base_out = 0;
  int resume_at = 0;

  task automatic present(int line);
    sample_valid = 1'b1;
    sample_data = in_mem[line][47:0];
    sample_tag = in_mem[line][59:48];
    sample_last = in_mem[line][60];
  endtask

  task automatic withdraw();
    logic [63:0] junk;
    sample_valid = 1'b0;
    if (junk_idle) begin
      junk = {random_word(), random_word()};
      sample_data = junk[47:0];
      sample_tag = junk[59:48];
      sample_last = junk[60];
    end
  endtask

  // sample_ready must not move when sample_valid flips for a moment inside one cycle; the flip
  // is over before the falling edge, so no clock edge or transparent latch can take it
  task automatic probe_ready();
    logic level;
    logic quiet;
    logic pulsed;
    logic settled;
    if (cfg_toggle_ns > $realtime && cfg_toggle_ns < $realtime + 2.0) return;
    level = sample_valid;
    #1.0;
    quiet = sample_ready;
    sample_valid = !level;
    #0.3;
    pulsed = sample_ready;
    sample_valid = level;
    #0.3;
    settled = sample_ready;
    if (quiet !== pulsed || pulsed !== settled)
      fail($sformatf("sample_ready %b %b %b follows sample_valid within a cycle", quiet, pulsed, settled));
  endtask

  task automatic write_load_ahead(logic [23:0] value);
    load_writing = 1;
    reg_write_value(addr_load, {8'h0, value});
    load_writing = 0;
  endtask

  // a burst takes LOAD 24 cfg_clk cycles or more after the acknowledge
  function automatic bit load_settled();
    return clk_edge_ns + period_ns >= load_ack_ns + crossing_ns + 0.01;
  endfunction

  task automatic prepare_burst(int b);
    if (load_writing || load_mem[b][23:0] !== load_value || !at_clk_drive() || !load_settled()) begin
      withdraw();
      while (load_writing) clk_tick();
      if (load_mem[b][23:0] !== load_value) write_load_ahead(load_mem[b][23:0]);
      if (!at_clk_drive()) clk_tick();
      while (!load_settled()) clk_tick();
    end
  endtask

  task automatic idle_cycles(int count);
    withdraw();
    repeat (count) begin
      if (gap_mode != 0 && random_between(0, 2) == 0) probe_ready();
      clk_tick();
    end
  endtask

  // hold the presented sample until it is taken or rst_n hits
  task automatic hand_over(string what, output bit aborted);
    int waited;
    bit taken;
    aborted = 0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (abort_input) begin
        aborted = 1;
        return;
      end
      taken = rst_n === 1'b1 && sample_ready === 1'b1;
      waited++;
      if (waited > 40000) abandon({what, " never taken"});
      clk_tick();
      if (taken) return;
      if (gap_mode != 0 && random_between(0, 3) == 0) probe_ready();
    end
  endtask

  task automatic send_burst(int b, int next, output bit aborted);
    int first;
    int stop;
    first = start_line[b];
    stop = start_line[b + 1];
    aborted = 0;
    active_burst = b;
    active_sample = -1;
    for (int line = first; line < stop; line++) begin
      present(line);
      hand_over($sformatf("%s burst %0d sample %0d", set_name, b, line - first), aborted);
      if (aborted) begin
        withdraw();
        break;
      end
      active_sample = line - first;
      if (line == first) begin
        bursts_started++;
        if (bursts_started - bursts_out - in_flight_base > most_in_flight)
          most_in_flight = bursts_started - bursts_out - in_flight_base;
        if (in_flight_check && bursts_started - bursts_out - in_flight_base > in_flight_limit)
          fail($sformatf("%s burst %0d taken with %0d bursts in flight, limit %0d", set_name, b,
            bursts_started - bursts_out - in_flight_base, in_flight_limit));
        if (set_simple) expect_burst(b);
        if (next >= 0 && load_mem[next][23:0] !== load_value)
          fork
            write_load_ahead(load_mem[next][23:0]);
          join_none
      end
      if (line == stop - 1 && set_simple) begin
        tally_in++;
        commit_ns.push_back(clk_edge_ns);
        commit_cycle.push_back(cycle);
      end
      if (gap_mode != 0 && line < stop - 1 && random_between(0, 7) == 0) idle_cycles(random_between(1, 5));
    end
    active_burst = -1;
  endtask

  // the first count samples of burst b with sample_last on the last of them, or with count 148
  // the whole burst without it and then extra samples up to one with sample_last
  task automatic send_malformed(int b, int count, int extra);
    logic [63:0] word;
    bit aborted;
    int total;
    total = count + extra;
    for (int i = 0; i < total; i++) begin
      word = i < count ? in_mem[start_line[b] + i] : {random_word(), random_word()};
      sample_valid = 1'b1;
      sample_data = word[47:0];
      sample_tag = word[59:48];
      sample_last = i == total - 1;
      hand_over($sformatf("malformed burst sample %0d", i), aborted);
    end
    withdraw();
    tally_framing++;
  endtask

  task automatic send_list(burst_list order, int spacing);
    longint start;
    bit aborted;
    bit whole;
    whole = order.size() == set_bursts;
    foreach (order[i]) if (order[i] != i) whole = 0;
    if (!set_simple && !whole) abandon($sformatf("case set %s can only be sent whole", set_name));
    if (!set_simple) expect_set();
    list_base_out = bursts_out;
    start = cycle + 2;
    foreach (order[i]) begin
      prepare_burst(order[i]);
      if (spacing < 0) idle_cycles(random_between(0, -spacing));
      else if (cycle < start + longint'(spacing) * i) begin
        withdraw();
        while (cycle < start + longint'(spacing) * i) clk_tick();
      end
      if (gap_mode != 0 && random_between(0, 1) == 0) idle_cycles(random_between(1, 20));
      send_burst(order[i], i + 1 < order.size() ? order[i + 1] : -1, aborted);
      if (aborted) return;
    end
    withdraw();
    if (!set_simple) begin
      tally_in += set_committed;
      tally_framing += set_framing;
    end
    if (whole) tally_floored += set_floored;
    else if (set_floored != 0) floored_known = 0;
  endtask

  task automatic drain(int quiet);
    int idle;
    int pending;
    idle = 0;
    while (expect_q.size() > 0) begin
      pending = expect_q.size();
      @(negedge clk);
      if (expect_q.size() != pending) idle = 0;
      else idle++;
      if (idle > 8000) abandon($sformatf("%0d expected beats never came", expect_q.size()));
    end
    repeat (quiet) clk_tick();
    if (!at_clk_drive()) clk_tick();
  endtask

  // soft_ready
  int ready_mode = 0;

  // soft_valid and the beat must not move when soft_ready is pulsed inside one cycle
  task automatic probe_valid();
    logic [32:0] quiet;
    logic [32:0] pulsed;
    if (cfg_toggle_ns > $realtime && cfg_toggle_ns < $realtime + 2.0) return;
    #1.0;
    quiet = {soft_valid, soft_last, soft_first, soft_tag, soft_data};
    soft_ready = 1'b1;
    #0.3;
    pulsed = {soft_valid, soft_last, soft_first, soft_tag, soft_data};
    soft_ready = 1'b0;
    if (quiet !== pulsed) fail("soft_valid or the beat follows soft_ready within a cycle");
  endtask

  task automatic drive_soft_ready();
    int length;
    clk_tick();
    forever begin
      case (ready_mode)
        1: begin
          if (random_between(0, 4) == 0) begin
            soft_ready = 1'b0;
            if (random_between(0, 3) == 0) probe_valid();
          end else soft_ready = 1'b1;
          clk_tick();
        end
        2: begin
          soft_ready = 1'b0;
          length = random_between(100, 800);
          for (int i = 0; i < length && ready_mode == 2; i++) begin
            if (random_between(0, 15) == 0) probe_valid();
            clk_tick();
          end
          length = random_between(20, 300);
          for (int i = 0; i < length && ready_mode == 2; i++) begin
            soft_ready = random_between(0, 9) != 0;
            clk_tick();
          end
        end
        3: begin
          soft_ready = 1'b0;
          clk_tick();
        end
        default: begin
          soft_ready = 1'b1;
          clk_tick();
        end
      endcase
    end
  endtask

  // resets
  task automatic clear_clk_side();
    dropped_beats += expect_q.size();
    expect_q.delete();
    commit_ns.delete();
    commit_cycle.delete();
    last_beat_ns.delete();
    resume_at = bursts_out - list_base_out;
    bursts_out = 0;
    beat_index = 0;
    tally_in = 0;
    tally_framing = 0;
    tally_floored = 0;
    floored_known = 1;
    abort_input = 1;
  endtask

  task automatic clear_cfg_side();
    load_value = load_default;
  endtask

  task automatic reset_pulse(bit clk_side, bit cfg_side);
    // move a pulse timed from cfg_clk off a falling clk edge, where the monitor would race the
    // design's reset
    if (clk_side && edge_distance($realtime, clk_edge_ns, period_ns / 2.0) < 0.1) #0.2;
    if (clk_side) begin
      rst_n = 1'b0;
      clear_clk_side();
    end
    if (cfg_side) begin
      cfg_rst_n = 1'b0;
      clear_cfg_side();
    end
    #(reset_ns);
    if (clk_side) rst_n = 1'b1;
    if (cfg_side) begin
      cfg_rst_n = 1'b1;
      cfg_release_ns = $realtime;
    end
    abort_input = 0;
  endtask

  // release counts
  localparam real edge_margin_ns = 1.2;
  bit release_loose = 0;

  function automatic real third_cfg_edge(real release_ns);
    return cfg_edge_ns + cfg_period_ns * ($floor((release_ns - cfg_edge_ns) / cfg_period_ns) + 3.0);
  endfunction

  function automatic bit release_clear(real release_ns, bit loose);
    real third;
    third = third_cfg_edge(release_ns);
    if (edge_distance(release_ns, clk_edge_ns, period_ns) < edge_margin_ns) return 0;
    if (edge_distance(release_ns, cfg_edge_ns, cfg_period_ns) < edge_margin_ns) return 0;
    if (edge_distance(release_ns - reset_ns, clk_edge_ns, period_ns / 2.0) < 0.3) return 0;
    if (edge_distance(release_ns - reset_ns, cfg_edge_ns, cfg_period_ns / 2.0) < 0.3) return 0;
    if (loose) return 1;
    return edge_distance(third, clk_edge_ns, period_ns) >= edge_margin_ns
      && edge_distance(third - cfg_period_ns, clk_edge_ns, period_ns) >= edge_margin_ns;
  endfunction

  // at some clk periods no release keeps the named cfg_clk edges clear of clk edges, and the
  // release is then only kept off the edges while watch_ready allows the extra clk edge
  task automatic place_release(real earliest, output real release_ns);
    release_ns = earliest + real'(random_word() % 16000) / 100.0;
    for (int step = 0; step < 400; step++) begin
      release_loose = step >= 200;
      if (release_clear(release_ns, release_loose)) return;
      release_ns += 2.5;
    end
    abandon("no reset release keeps clear of the clock edges");
  endtask

  // a read presented at once, which must be acknowledged in the cycle after the given cfg_clk edge
  task automatic early_read(logic [7:0] addr, int edge_count, string what, output logic [31:0] value);
    real start_ns;
    int edges;
    reg_busy = 1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = junk_idle ? random_word() : 32'h0;
    start_ns = $realtime;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      if (cfg_edge_ns > start_ns) edges++;
      if (edges > 400) abandon($sformatf("%s: no reg_ack", what));
    end while (reg_ack !== 1'b1);
    if (edges != edge_count)
      fail($sformatf("%s: reg_ack in the cycle after cfg_clk edge %0d, expected edge %0d", what, edges, edge_count));
    value = reg_rdata;
    cfg_tick();
    reg_ack_ns = cfg_edge_ns;
    reg_idle();
    reg_busy = 0;
  endtask

  // releases by the edge that their count runs from
  int releases_from_cfg = 0;
  int releases_from_clk = 0;

  // the count runs from the later of the third cfg_clk edge and the second clk edge after the
  // release; the second clk edge comes later only with clk slower than cfg_clk
  task automatic watch_ready(real release_ns, string what);
    real start_ns;
    string start;
    int clk_edges;
    int edges;
    int allowed;
    start_ns = third_cfg_edge(release_ns);
    start = "third cfg_clk edge";
    allowed = release_loose ? 4 : 3;
    clk_edges = 0;
    edges = 0;
    forever begin
      @(negedge clk);
      if (clk_edge_ns > release_ns) clk_edges++;
      if (clk_edge_ns > release_ns && clk_edges == 2) begin
        if (clk_edge_ns > start_ns) begin
          start_ns = clk_edge_ns;
          start = "second clk edge";
          releases_from_clk++;
        end else releases_from_cfg++;
      end
      if (clk_edge_ns > start_ns) edges++;
      if (sample_ready === 1'b1 && edges < 3 || sample_ready !== 1'b1 && edges >= allowed) begin
        fail($sformatf("%s: sample_ready %b after clk edge %0d past the %s, expected high after edge 3",
          what, sample_ready, edges, start));
        return;
      end
      if (sample_ready === 1'b1) return;
    end
  endtask

  // a negative release time stands for a reset that is not asserted
  task automatic release_counted(real clk_release, real cfg_release, int status_edge, string what);
    real later;
    logic [31:0] status;
    logic [31:0] load;
    bit aborted;
    later = clk_release > cfg_release ? clk_release : cfg_release;
    fork
      if (clk_release >= 0.0) begin
        #(clk_release - $realtime);
        rst_n = 1'b1;
        // first STATUS read on cfg_clk edge 1 or 2
        if (status_edge == 1) begin
          early_read(addr_status, 1, {what, " STATUS"}, status);
          if (status[1] !== 1'b0) fail($sformatf("%s: STATUS %h sampled on cfg_clk edge 1", what, status));
          reg_read(addr_status, status);
          if (status[1] !== 1'b1) fail($sformatf("%s: STATUS %h sampled on cfg_clk edge 3", what, status));
        end else if (status_edge == 2) begin
          cfg_tick();
          reg_read(addr_status, status);
          if (status[1] !== 1'b0) fail($sformatf("%s: STATUS %h sampled on cfg_clk edge 2", what, status));
          reg_read(addr_status, status);
          if (status[1] !== 1'b1) fail($sformatf("%s: STATUS %h sampled on cfg_clk edge 4", what, status));
        end
      end
      if (cfg_release >= 0.0) begin
        #(cfg_release - $realtime);
        cfg_rst_n = 1'b1;
        cfg_release_ns = $realtime;
        early_read(addr_load, 3, {what, " first request"}, load);
        if (load !== {8'h0, load_default}) fail($sformatf("%s: LOAD reads %h", what, load));
      end
      begin
        #(later - $realtime);
        abort_input = 0;
        list_base_out = bursts_out;
        fork
          watch_ready(later, what);
          send_burst(random_between(0, set_bursts - 1), -1, aborted);
        join
        withdraw();
      end
    join
    drain(0);
  endtask

  // apart releases the two resets 20 to 180 ns apart, in random order
  task automatic counted_reset(bit clk_side, bit cfg_side, bit apart, int status_edge, string what);
    real first;
    real later;
    real clk_release;
    real cfg_release;
    place_release($realtime + reset_ns + 1.0, first);
    later = first;
    if (apart) place_release(first + cfg_period_ns, later);
    clk_release = clk_side ? first : -1.0;
    cfg_release = cfg_side ? first : -1.0;
    if (apart && random_between(0, 1) == 0) clk_release = later;
    else if (apart) cfg_release = later;
    #(first - reset_ns - $realtime);
    if (clk_side) begin
      rst_n = 1'b0;
      clear_clk_side();
    end
    if (cfg_side) begin
      cfg_rst_n = 1'b0;
      clear_cfg_side();
    end
    release_counted(clk_release, cfg_release, status_edge, what);
  endtask

  task automatic power_on_reset();
    real release_ns;
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checking = 1;
    if (test == "resets") begin
      // placed once both clocks have run, because the placement counts from their last edges
      load_set("workload");
      #(reset_ns - 10.0);
      place_release(1.0 + reset_ns, release_ns);
      release_counted(release_ns, release_ns, 0, "power-on reset");
      return;
    end
    #(200.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
  endtask

  task automatic read_after_reset(bit clk_side, string what);
    real released;
    released = $realtime;
    expect_reg(addr_id, id_value, {what, " ID"});
    expect_reg(addr_control, 32'h1, {what, " CONTROL"});
    expect_reg(addr_load, {8'h0, load_value}, {what, " LOAD"});
    wait_status(32'h3, what);
    wait_until_ns(released + crossing_ns + cfg_period_ns);
    if (clk_side) begin
      expect_count(addr_bursts_in, 0, {what, " BURSTS_IN"});
      expect_count(addr_bursts_out, 0, {what, " BURSTS_OUT"});
      expect_count(addr_framing, 0, {what, " FRAMING_ERRORS"});
      expect_count(addr_floored, 0, {what, " FLOORED_PIVOTS"});
    end else begin
      expect_count_between(addr_bursts_in, commit_ns, {what, " BURSTS_IN"});
      expect_count_between(addr_bursts_out, last_beat_ns, {what, " BURSTS_OUT"});
      expect_count(addr_framing, tally_framing, {what, " FRAMING_ERRORS"});
      if (floored_known) expect_count(addr_floored, tally_floored, {what, " FLOORED_PIVOTS"});
    end
    expect_reg(8'h9c, 32'h0, {what, " unlisted address"});
  endtask

  // send a list and hit it with a reset; bursts owed when rst_n hits are sent again
  task automatic reset_during(burst_list order, int trigger, int position, int count, bit clk_side, bit cfg_side);
    burst_list rest;
    fork
      send_list(order, 0);
      begin
        case (trigger)
          0: wait (active_burst == order[position] && active_sample >= count);
          1: wait (bursts_out - list_base_out == position && beat_index >= count);
          default: repeat (count) clk_tick();
        endcase
        clk_tick();
        #(random_offset_ns(2.0));
        reset_pulse(clk_side, cfg_side);
      end
    join
    if (clk_side) begin
      for (int i = resume_at; i < order.size(); i++) rest.push_back(order[i]);
      send_list(rest, 0);
    end
    drain(200);
  endtask

  // every check that the sets' check words list must have run
  task automatic expect_directed_counts(string name);
    $display("%s: %0d signs and %0d boundary magnitudes checked", name, sign_checks, small_checks);
    if (listed_signs + listed_smalls == 0 || sign_checks != listed_signs || small_checks != listed_smalls)
      fail($sformatf("%s: %0d signs and %0d magnitudes checked, the sets list %0d and %0d", name,
        sign_checks, small_checks, listed_signs, listed_smalls));
  endtask

  // runs
  task automatic run_workload(string name);
    load_set(name);
    list_checks();
    send_list(every_burst(), 3000);
    drain(600);
    check_counters(name);
    if (set_checks != 0) expect_directed_counts(name);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > latency_limit) fail($sformatf("latency %0d cycles over %0d", max_latency, latency_limit));
  endtask

  task automatic run_throughput();
    burst_list order;
    int count;
    int mean;
    load_set("workload");
    order = every_burst();
    for (int b = 0; b < set_bursts; b++) order.push_back(b);
    send_list(order, 0);
    drain(300);
    check_counters("throughput");
    count = last_beat_cycle.size();
    if (count < 2) abandon("too few bursts for a throughput figure");
    mean = int'((last_beat_cycle[count - 1] - last_beat_cycle[0]) / longint'(count - 1));
    $display("FIGURE burst_cycles %0d", mean);
    if (mean > burst_limit) fail($sformatf("%0d cycles a burst, over %0d", mean, burst_limit));

    // the latency limit holds at any offered rate
    $display("throughput: latency up to %0d cycles", max_latency);
    if (max_latency > latency_limit)
      fail($sformatf("latency %0d cycles over %0d with bursts back to back", max_latency, latency_limit));
  endtask

  task automatic run_backpressure();
    junk_idle = 1;
    gap_mode = 1;
    ready_mode = 2;
    load_set("workload");
    send_list(every_burst(), 0);
    load_set("loadchange");
    send_list(every_burst(), 0);

    // bursts at random distances meet every stage busy in turn
    load_set("workload");
    for (int i = 0; i < 3; i++) send_list(every_burst(), -1200);
    drain(0);
    ready_mode = 0;
    drain(300);
    check_counters("backpressure");
    fill_every_buffer();
    hold_past_factorizer();
  endtask

  // soft_ready held low while bursts come back to back, until a sample has waited backed_up_cycles,
  // so that every buffer holds a burst and each stage waits on the one after it
  task automatic fill_every_buffer();
    burst_list order;
    bit sent;
    int waiting;
    int taken;
    gap_mode = 0;
    load_set("workload");
    order = every_burst();
    for (int b = 0; b < set_bursts; b++) order.push_back(b);
    ready_mode = 3;
    sent = 0;
    waiting = 0;
    taken = tally_in;
    fork
      begin
        send_list(order, 0);
        sent = 1;
      end
      begin
        while (!sent && waiting < backed_up_cycles) begin
          @(negedge clk);
          waiting = sample_valid === 1'b1 && sample_ready !== 1'b1 ? waiting + 1 : 0;
        end
        taken = tally_in - taken;
        $display("backpressure: %0d bursts taken with soft_ready low", taken);
        if (sent) fail($sformatf("all %0d bursts taken with soft_ready low", order.size()));
        ready_mode = 0;
      end
    join
    drain(300);
    check_counters("backpressure with every buffer full");
  endtask

  // bursts back to back behind one long soft_ready hold (design review A2), the bursts decided by
  // the end rows first, so that the bursts held before their filter pass are the ones whose end
  // rows matter
  task automatic hold_past_factorizer();
    string names [$];
    bit sent;
    longint first_taken;
    int held;
    int out_base;
    names = {"end_rows", "edges", "edge_bits", "workload"};
    out_base = bursts_out;
    gap_mode = 0;
    ready_mode = 3;
    sent = 0;
    in_flight_base = bursts_started - bursts_out;
    most_in_flight = 0;
    in_flight_check = 1;
    fork
      begin
        foreach (names[i]) begin
          load_set(names[i]);
          send_list(every_burst(), 0);
        end
        sent = 1;
      end
      begin
        held = bursts_started;
        wait (bursts_started > held);
        first_taken = cycle;
        while (cycle < first_taken + release_hold_cycles) @(negedge clk);
        held = bursts_started - held;
        release_cycle = cycle;
        $display("backpressure: soft_ready released %0d cycles after the first sample, %0d bursts taken, %0d beats out",
          release_hold_cycles, held, bursts_out - out_base);
        if (sent) fail("every burst taken during the soft_ready hold");
        if (sample_valid !== 1'b1 || sample_ready === 1'b1) fail("the input did not back up during the soft_ready hold");
        ready_mode = 0;
      end
    join
    drain(300);
    in_flight_check = 0;
    $display("backpressure: up to %0d bursts in flight, latency after the release up to %0d cycles", most_in_flight,
      latency_after_release);
    if (latency_after_release == 0) fail("no burst committed after the release");
    if (latency_after_release > latency_limit)
      fail($sformatf("latency %0d cycles over %0d after the release", latency_after_release, latency_limit));
    check_counters("backpressure after one long hold");
  endtask

  task automatic run_sets(string names [$], int mode);
    junk_idle = 1;
    gap_mode = 1;
    ready_mode = mode;
    foreach (names[i]) begin
      load_set(names[i]);
      list_checks();
      send_list(every_burst(), 0);
    end
    drain(0);
    ready_mode = 0;
    drain(1500);
    check_counters(test);
  endtask

  // discarded bursts cut at every part of the burst, each followed by a good one
  task automatic run_framing();
    int cuts [$];
    run_sets({"framing"}, 1);
    cuts = {1, 2, 60, 61, 62, 75, 86, 87, 88, 120, 146, 147, 148, 148};
    load_set("workload");
    foreach (cuts[i]) begin
      if (!at_clk_drive()) clk_tick();
      if (cuts[i] < 148) send_malformed(i % set_bursts, cuts[i], 0);
      else send_malformed(i % set_bursts, 148, random_between(1, 12));
      send_list(one_burst((i + 1) % set_bursts), 0);
    end
    drain(1500);
    check_counters("malformed bursts");
  endtask

  // GMSK at low signal-to-interference ratio, then GMSK and 8PSK bursts back to back
  task automatic run_gmsk();
    run_sets({"gmsk_lowsir"}, 1);
    gap_mode = 0;
    load_set("gmsk_mixed");
    send_list(every_burst(), 0);
    drain(300);
    check_counters("gmsk_mixed");
    $display("gmsk: %0d GMSK and %0d 8PSK beats", gmsk_beats, psk_beats);
    if (gmsk_beats == 0 || psk_beats == 0) fail("no mix of GMSK and 8PSK beats");
  endtask

  task automatic run_directed(string names [$]);
    run_sets(names, 1);
    expect_directed_counts(test);
  endtask

  task automatic run_loadchange();
    burst_list order;
    load_set("loadchange");
    send_list(every_burst(), 0);
    order = every_burst();
    order.reverse();
    send_list(order, 0);
    drain(300);
    check_counters("loadchange");
  endtask

  // enable pulse through the register crossing
  bit pulse_watching = 0;
  bit pulse_low_seen = 0;
  real first_low_edge_ns = 0.0;
  real last_low_edge_ns = 0.0;

  // the clk edges after which sample_ready reads low
  always @(negedge clk)
    if (pulse_watching && sample_ready !== 1'b1) begin
      if (!pulse_low_seen) first_low_edge_ns = clk_edge_ns;
      last_low_edge_ns = clk_edge_ns;
      pulse_low_seen = 1;
    end

  function automatic real transfer_bound_ns();
    return 8.0 * cfg_period_ns + 8.0 * period_ns;
  endfunction

  // a held write goes out when the transfer in flight ends, so the last one can take two bounds
  task automatic wait_crossing_idle();
    wait_until_ns(reg_ack_ns + 2.0 * transfer_bound_ns() + cfg_period_ns);
  endtask

  task automatic set_clk_period(real period);
    clk_tick();
    period_ns = period;
    repeat (2) clk_tick();
  endtask

  // one stretched clk cycle moves clk's phase against cfg_clk
  task automatic shift_clk_phase(real shift_ns);
    real nominal;
    nominal = period_ns;
    clk_tick();
    period_ns = nominal + shift_ns;
    clk_tick();
    period_ns = nominal;
    clk_tick();
  endtask

  // CONTROL 0 and then 1 in the next request slot, with a LOAD write between them if asked;
  // with a burst, its first sample is offered once sample_ready has been low, so it must
  // take the LOAD that crossed together with the enable
  task automatic enable_pulse(bit with_load, logic [23:0] load_new, int burst, string what);
    string label;
    real fall_limit_ns;
    real rise_limit_ns;
    bit aborted;

    label = $sformatf("%s at clk %0.2f ns", what, period_ns);
    wait_crossing_idle();
    shift_clk_phase(random_offset_ns(period_ns));
    cfg_cycles(random_between(0, 3));
    @(negedge clk);
    if (sample_ready !== 1'b1) fail({label, ": sample_ready low before the writes"});

    // writes
    pulse_low_seen = 0;
    pulse_watching = 1;
    reg_write_value(addr_control, 32'h0);
    fall_limit_ns = reg_ack_ns + transfer_bound_ns();
    if (with_load) reg_write_value(addr_load, {8'h0, load_new});
    reg_write_value(addr_control, 32'h1);

    // the last write may wait for a transfer that started on the edge it completed on, at the latest
    rise_limit_ns = reg_ack_ns - cfg_period_ns + 2.0 * transfer_bound_ns();

    // offered burst
    if (burst >= 0) begin
      if (!at_clk_drive()) clk_tick();
      while (!pulse_low_seen && clk_edge_ns <= fall_limit_ns + 0.01) clk_tick();
      if (!pulse_low_seen || first_low_edge_ns > fall_limit_ns + 0.01) begin
        pulse_watching = 0;
        fail($sformatf("%s: sample_ready not low within a transfer bound of %0.2f ns", label, transfer_bound_ns()));
        return;
      end
      fork
        begin
          send_burst(burst, -1, aborted);
          withdraw();
        end
        begin
          do @(negedge clk); while (active_sample < 0 && clk_edge_ns <= rise_limit_ns + period_ns + 0.01);
          pulse_watching = 0;
          if (last_low_edge_ns > rise_limit_ns + 0.01)
            fail($sformatf("%s: sample_ready low after the clk edge at %0.3f ns, %0.3f ns past the bound of two transfers",
              label, last_low_edge_ns, last_low_edge_ns - rise_limit_ns));
          else if (active_sample < 0) fail({label, ": first sample not taken within the bound of two transfers"});
        end
      join
      if (set_floored != 0) floored_known = 0;
      drain(0);
      return;
    end

    // low within one transfer bound, then high from two on
    while (clk_edge_ns <= rise_limit_ns + 0.01) clk_tick();
    repeat (16) clk_tick();
    pulse_watching = 0;
    if (!pulse_low_seen) fail({label, ": sample_ready never low for the cleared enable"});
    else if (first_low_edge_ns > fall_limit_ns + 0.01)
      fail($sformatf("%s: sample_ready first low after the clk edge at %0.3f ns, %0.3f ns past the transfer bound",
        label, first_low_edge_ns, first_low_edge_ns - fall_limit_ns));
    if (pulse_low_seen && last_low_edge_ns > rise_limit_ns + 0.01)
      fail($sformatf("%s: sample_ready low after the clk edge at %0.3f ns, %0.3f ns past the bound of two transfers",
        label, last_low_edge_ns, last_low_edge_ns - rise_limit_ns));
    expect_reg(addr_control, 32'h1, {label, " CONTROL"});
    if (with_load) expect_reg(addr_load, {8'h0, load_new}, {label, " LOAD"});
    wait_status(32'h3, {label, " STATUS"});
  endtask

  task automatic pulse_trials_at(real period, int burst);
    wait_crossing_idle();
    set_clk_period(period);
    for (int trial = 0; trial < pulse_trials; trial++)
      enable_pulse(0, '0, -1, $sformatf("enable pulse %0d", trial));
    for (int trial = 0; trial < triple_trials; trial++)
      enable_pulse(1, 24'(random_word()), -1, $sformatf("three writes %0d", trial));
    reg_write_value(addr_load, {8'h0, load_default});
    enable_pulse(1, load_mem[burst][23:0], burst, "three writes then a burst");
    reg_write_value(addr_load, {8'h0, load_default});
    wait_crossing_idle();
  endtask

  task automatic run_registers();
    burst_list order;
    logic [31:0] value;
    real first_ack;
    real nominal;
    int target;
    int other;
    junk_idle = 1;

    // reset values
    expect_reg(addr_id, id_value, "ID reset");
    expect_reg(addr_control, 32'h1, "CONTROL reset");
    expect_reg(addr_load, 32'h400, "LOAD reset");
    wait_status(32'h3, "STATUS after power-on reset");
    expect_count(addr_bursts_in, 0, "BURSTS_IN reset");
    expect_count(addr_bursts_out, 0, "BURSTS_OUT reset");
    expect_count(addr_framing, 0, "FRAMING_ERRORS reset");
    expect_count(addr_floored, 0, "FLOORED_PIVOTS reset");

    // unlisted addresses and read-only registers
    for (int addr = 8; addr < 256; addr++) expect_reg(8'(addr), 32'h0, "unlisted address");
    for (int addr = 8; addr < 256; addr++) reg_write_value(8'(addr), random_word());
    reg_write_value(addr_id, 32'hffffffff);
    reg_write_value(addr_status, 32'hffffffff);
    for (int addr = 4; addr < 8; addr++) reg_write_value(8'(addr), random_word());
    expect_reg(addr_id, id_value, "ID after writes");
    expect_reg(addr_control, 32'h1, "CONTROL after other writes");
    expect_reg(addr_load, 32'h400, "LOAD after other writes");
    expect_reg(addr_status, 32'h3, "STATUS after other writes");
    for (int addr = 4; addr < 8; addr++) expect_count(8'(addr), 0, "counter after a write");
    for (int addr = 8; addr < 256; addr += 5) expect_reg(8'(addr), 32'h0, "unlisted address after writes");

    // unlisted bits, back-to-back requests
    reg_write_value(addr_control, 32'hfffffffe);
    expect_reg(addr_control, 32'h0, "CONTROL bits");
    first_ack = reg_ack_ns;
    reg_write_value(addr_control, 32'hffffffff);
    if (reg_ack_ns - first_ack > 2 * cfg_period_ns + 0.01) fail("back-to-back requests not every second cycle");
    expect_reg(addr_control, 32'h1, "CONTROL bits");
    reg_write_value(addr_load, 32'hffffffff);
    expect_reg(addr_load, 32'h00ffffff, "LOAD bits");
    reg_write_value(addr_load, 32'h5a000400);
    expect_reg(addr_load, 32'h400, "LOAD bits");
    wait_status(32'h3, "STATUS after LOAD writes");

    // a write while the previous one is still crossing
    load_set("loadchange");
    target = -1;
    for (int b = 0; b < set_bursts; b++) if (load_mem[b][23:0] != load_default) target = b;
    if (target < 0) abandon("loadchange has no burst with a load other than the reset value");
    reg_write_value(addr_load, load_mem[target] ^ 32'h0055aa);
    reg_read(addr_status, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS %h right after a LOAD write", value));
    reg_write_value(addr_load, load_mem[target]);
    reg_read(addr_load, value);
    if (value !== {8'h0, load_mem[target][23:0]}) fail($sformatf("LOAD reads %h before it crossed", value));
    reg_read(addr_status, value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS %h while the second LOAD write waits", value));
    wait_status(32'h3, "STATUS after the held write");
    send_list(one_burst(target), 0);
    drain(0);

    // counters show an event 24 cfg_clk cycles later
    load_set("workload");
    send_list(one_burst(0), 0);
    wait_until_ns(commit_ns[$] + crossing_ns);
    expect_count(addr_bursts_in, tally_in, "BURSTS_IN 24 cycles after the commit");
    wait (bursts_out == tally_in);
    wait_until_ns(last_beat_ns[$] + crossing_ns);
    expect_count(addr_bursts_out, tally_in, "BURSTS_OUT 24 cycles after the last beat");

    // enable cleared before a burst
    reg_write_value(addr_control, 32'h0);
    first_ack = reg_ack_ns;
    wait_status(32'h3, "STATUS after clearing the enable");
    wait_until_ns(first_ack + crossing_ns);
    fork
      send_list(one_burst(1), 0);
      begin
        repeat (400) clk_tick();
        if (active_sample >= 0) fail("burst taken while the enable is 0");
        reg_write_value(addr_control, 32'h1);
      end
    join

    // enable cleared in mid-burst
    order = one_burst(2);
    order.push_back(3);
    fork
      send_list(order, 0);
      begin
        wait (active_burst == 2 && active_sample >= 10);
        reg_write_value(addr_control, 32'h0);
        wait (active_burst == 3);
        repeat (400) clk_tick();
        if (active_sample >= 0) fail("new burst taken after the enable was cleared");
        reg_write_value(addr_control, 32'h1);
      end
    join
    drain(0);

    // enable pulse at the nominal and slow clk periods
    load_set("loadchange");
    nominal = period_ns;
    pulse_trials_at(nominal, target);
    foreach (slow_periods_ns[p]) pulse_trials_at(slow_periods_ns[p], target);
    set_clk_period(nominal);
    wait_status(32'h3, "STATUS after the enable pulses");

    // clk side in reset
    load_set("loadchange");
    other = (target + 1) % set_bursts;
    clk_tick();
    #(random_offset_ns(2.0));
    rst_n = 1'b0;
    clear_clk_side();
    cfg_cycles(20);
    reg_read(addr_status, value);
    if (value !== 32'h0) fail($sformatf("STATUS %h during rst_n", value));
    reg_write_value(addr_load, load_mem[other]);
    expect_reg(addr_load, {8'h0, load_mem[other][23:0]}, "LOAD written during rst_n");
    cfg_cycles(10);
    rst_n = 1'b1;
    abort_input = 0;
    read_after_reset(1, "after rst_n");
    send_list(one_burst(other), 0);
    drain(300);
    check_counters("registers");
  endtask

  task automatic run_resets();
    burst_list order;
    bit aborted;
    logic [31:0] value;
    int position;
    junk_idle = 1;
    load_set("workload");
    order = every_burst();
    while (order.size() > 4) void'(order.pop_back());

    // release counts
    counted_reset(0, 1, 0, 0, "cfg_rst_n");
    counted_reset(1, 0, 0, 2, "rst_n");
    counted_reset(1, 0, 0, 1, "rst_n");
    counted_reset(1, 1, 0, 0, "both resets");
    counted_reset(1, 1, 1, 0, "both resets apart");
    check_counters("release counts");
    $display("resets: %0d releases counted from the third cfg_clk edge, %0d from the second clk edge",
      releases_from_cfg, releases_from_clk);

    // rst_n while a burst is input, then while one is output
    reset_during(order, 0, 2, 70, 1, 0);
    check_counters("rst_n during input");
    reset_during(order, 1, 1, 50, 1, 0);
    check_counters("rst_n during output");

    // cfg_rst_n while traffic flows
    reset_during(order, 0, 1, 40, 0, 1);
    reset_during(order, 1, 2, 30, 0, 1);
    check_counters("cfg_rst_n during traffic");

    // both together
    reset_during(order, 0, 1, 100, 1, 1);
    expect_reg(addr_control, 32'h1, "CONTROL after both resets");
    expect_reg(addr_load, 32'h400, "LOAD after both resets");
    check_counters("both resets");

    // random times
    for (int i = 0; i < 3; i++) begin
      position = random_between(0, 2);
      reset_during(order, 2, 0, random_between(50, 2500), position != 1, position != 0);
    end
    check_counters("random resets");

    // a sample in the first cycle after rst_n rises
    clk_tick();
    #(random_offset_ns(2.0));
    rst_n = 1'b0;
    clear_clk_side();
    #(reset_ns);
    clk_tick();
    rst_n = 1'b1;
    abort_input = 0;
    list_base_out = 0;
    send_burst(3, -1, aborted);
    withdraw();
    drain(300);

    // a request in the first cycle after cfg_rst_n rises
    load_set("loadchange");
    position = -1;
    for (int b = 0; b < set_bursts; b++) if (load_mem[b][23:0] != load_default) position = b;
    if (position < 0) abandon("loadchange has no burst with a load other than the reset value");
    reg_write_value(addr_load, 32'h00123456);
    cfg_tick();
    #(random_offset_ns(8.0));
    cfg_rst_n = 1'b0;
    clear_cfg_side();
    #(reset_ns);
    cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
    reg_read(addr_load, value);
    if (value !== 32'h400) fail($sformatf("LOAD reads %h in the first request after cfg_rst_n", value));
    cfg_tick();
    #(random_offset_ns(8.0));
    cfg_rst_n = 1'b0;
    clear_cfg_side();
    #(reset_ns);
    cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
    reg_write_value(addr_load, load_mem[position]);
    expect_reg(addr_load, {8'h0, load_mem[position][23:0]}, "LOAD written in the first request after cfg_rst_n");
    wait_status(32'h3, "STATUS after the first request");
    send_list(one_burst(position), 0);
    drain(1500);
    check_counters("first requests");
    reset_after_last();
    reset_in_prefilter();
    reset_sweep();
  endtask

  // rst_n every 100 cycles from a burst's last sample until one comes after its last beat
  task automatic reset_after_last();
    load_set("workload");
    for (int distance = 0; distance <= latency_limit; distance += 100) begin
      send_list(one_burst(distance / 100 % set_bursts), 0);
      repeat (distance) clk_tick();
      #(random_offset_ns(2.0));
      reset_pulse(1, 0);
      if (resume_at != 0) break;
      send_list(one_burst(distance / 100 % set_bursts), 0);
      drain(0);
    end
    wait_status(32'h3, "STATUS after the last reset");
    check_counters("rst_n after the last sample");
  endtask

  // rst_n once the whitener has finished a burst and before its trellis starts, which is also before
  // any of its beats; the next burst, another one, must then arrive alone and complete
  task automatic reset_in_prefilter();
    int beats_before;
    int count;
    load_set("workload");
    count = 0;
    for (int distance = prefilter_first; distance <= prefilter_last; distance += prefilter_step) begin
      send_list(one_burst(count % set_bursts), 0);
      beats_before = beats_total;
      while (cycle < commit_cycle[$] + distance) clk_tick();
      #(random_offset_ns(2.0));
      if (beats_total != beats_before)
        fail($sformatf("%0d beats of a burst before rst_n %0d cycles after its last sample",
          beats_total - beats_before, distance));
      reset_pulse(1, 0);
      wait_status(32'h3, $sformatf("STATUS after rst_n %0d cycles after the last sample", distance));
      send_list(one_burst((count + 1) % set_bursts), 0);
      drain(0);
      count++;
    end
    drain(300);
    check_counters("rst_n in the prefilter");
  endtask

  // each reset alone in each cycle of a LOAD transfer
  task automatic reset_sweep();
    logic [23:0] loads [2];
    int bursts [2];
    int count;
    real acked;
    count = 0;
    load_set("loadchange");
    for (int b = 0; b < set_bursts; b++)
      if (count < 2 && load_mem[b][23:0] != load_default && (count == 0 || load_mem[b][23:0] != loads[0])) begin
        loads[count] = load_mem[b][23:0];
        bursts[count] = b;
        count++;
      end
    if (count == 0) abandon("loadchange has no burst with a load other than the reset value");
    if (count == 1) begin
      loads[1] = loads[0];
      bursts[1] = bursts[0];
    end

    // cfg_rst_n
    load_set("workload");
    for (int k = 0; k <= 12; k++) begin
      reg_write_value(addr_load, {8'h0, loads[k % 2]});
      acked = reg_ack_ns;
      wait_until_ns(acked + k * cfg_period_ns);
      #(random_offset_ns(8.0));
      reset_pulse(0, 1);
      read_after_reset(0, $sformatf("cfg_rst_n %0d cycles after the acknowledge", k));
      send_list(one_burst(k % set_bursts), 0);
    end
    drain(300);
    check_counters("cfg_rst_n sweep");

    // rst_n
    load_set("loadchange");
    for (int k = 0; k <= 12; k++) begin
      reg_write_value(addr_load, {8'h0, loads[k % 2]});
      acked = reg_ack_ns;
      wait_until_ns(acked + k * cfg_period_ns);
      #(random_offset_ns(8.0));
      reset_pulse(1, 0);
      read_after_reset(1, $sformatf("rst_n %0d cycles after the acknowledge", k));
      send_list(one_burst(bursts[k % 2]), 0);
      drain(0);
    end
    drain(300);
    check_counters("rst_n sweep");
  endtask

  // watchdog
  task automatic watchdog();
    real limit_us;
    limit_us = watchdog_nominal_us;
    if (period_ns > nominal_period_ns) limit_us = watchdog_nominal_us * period_ns / nominal_period_ns;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    abandon($sformatf("watchdog after %0.0f us", limit_us));
  endtask

  initial begin
    real cfg_phase;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (seed * 32'h9e3779b1);
    if (random_state == 0) random_state = 1;
    cfg_phase = 2.7 + 1.3 * (seed % 5);

    fork
      forever begin
        #(period_ns / 2.0);
        if (clk == 1'b0) clk_edge_ns = $realtime;
        clk = ~clk;
      end
      begin
        cfg_toggle_ns = cfg_phase;
        #(cfg_phase);
        forever begin
          if (cfg_clk == 1'b0) cfg_edge_ns = $realtime;
          cfg_toggle_ns = $realtime + cfg_period_ns / 2.0;
          cfg_clk = ~cfg_clk;
          #(cfg_period_ns / 2.0);
        end
      end
      drive_soft_ready();
      watchdog();
    join_none

    power_on_reset();
    if (test != "registers") wait_status(32'h3, "STATUS after power-on reset");

    if (test == "states8" && trellis_states != 8 || test != "states8" && trellis_states != 4)
      abandon($sformatf("run %s does not fit a design built with %0d states", test, trellis_states));

    case (test)
      "workload": run_workload("workload");
      "states8": run_workload("states8");
      "throughput": run_throughput();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "limits": run_sets({"limits"}, 1);
      "gmsk": run_gmsk();
      "v1": run_directed({"v1", "end_rows"});
      "v2": run_directed({"v2"});
      "metrics": run_sets({"maxmetric", "oldtaps", "correlated", "flat", "edges", "edge_bits"}, 0);
      "loadchange": run_loadchange();
      "registers": run_registers();
      "resets": run_resets();
      default: abandon({"unknown test ", test});
    endcase

    $display("%s: %0d beats checked, %0d dropped by rst_n, %0d cycles", test, beats_total, dropped_beats, cycle);
    finish_run();
  end

endmodule
