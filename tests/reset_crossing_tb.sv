`timescale 1ns/1ps

module reset_crossing_tb;

  localparam real clk_half_ns = 3.205;
  localparam real clk_period_ns = 2.0 * clk_half_ns;
  localparam real cfg_period_ns = 20.0;
  localparam real drive_ns = 1.0;
  localparam real reset_ns = 160.0;
  localparam real near_ns = 1.0;
  localparam real clear_ns = 1.2;
  localparam int samples_per_burst = 148;
  localparam int beats_per_burst = 116;
  localparam int least_falls = 20;
  localparam int least_near = 4;

  // ports are sampled lead_ns before a rising edge, and no fall comes nearer an edge than edge_gap_ns
  localparam real lead_ns = 0.02;
  localparam real edge_gap_ns = 0.05;

  localparam logic [7:0] addr_id = 8'h00;
  localparam logic [7:0] addr_status = 8'h03;
  localparam logic [7:0] addr_bursts_in = 8'h04;
  localparam logic [7:0] addr_bursts_out = 8'h05;
  localparam logic [7:0] addr_framing = 8'h06;
  localparam logic [23:0] load_default = 24'h000400;

  localparam int idle = 0;
  localparam int input_side = 1;
  localparam int output_side = 2;

  // plusargs
  string part = "both";
  string cases = "tests/cases";
  string set_name = "workload";
  int unsigned seed = 1;
  int clk_bursts = 10;
  int cfg_falls = 28;
  int watchdog_us = 1000;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  real clk_rise_ns = 0.0;
  real cfg_rise_ns = 0.0;
  longint cycle = 0;

  always #(clk_half_ns) clk = ~clk;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
    cycle++;
  end

  always @(posedge cfg_clk) cfg_rise_ns = $realtime;

  // design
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
  logic [7:0] reg_addr = addr_id;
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

  // errors
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $error("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL reset_crossing: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_run();
  endtask

  // own random numbers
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

  // a phase after a rising edge, within near_ns of an edge on either side when asked
  function automatic real draw_phase(real period, bit near);
    real fraction;
    fraction = real'(random_word() % 1000) / 1000.0;
    if (near) begin
      fraction = edge_gap_ns + (near_ns - 2.0 * edge_gap_ns) * fraction;
      return random_between(0, 1) ? fraction : period - fraction;
    end
    return near_ns + 2.0 * edge_gap_ns + (period - 2.0 * near_ns - 4.0 * edge_gap_ns) * fraction;
  endfunction

  function automatic real edge_distance(real time_ns, real edge_ns, real period);
    real phase;
    phase = time_ns - edge_ns;
    phase -= period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // the count-th rising edge after time_ns, for a clock with a rising edge at edge_ns
  function automatic real edge_after(real time_ns, real edge_ns, real period, int count);
    return edge_ns + period * ($floor((time_ns - edge_ns) / period) + real'(count));
  endfunction

  // case set
  logic [63:0] in_lines [0:4095];
  logic [31:0] out_lines [0:4095];
  logic [31:0] load_lines [0:255];
  logic [31:0] length_lines [0:7];
  int set_bursts;
  int first_line [0:256];

  task automatic read_set();
    string base;
    int lines;
    int beats;
    int count;
    base = {cases, "/", set_name};
    for (int line = 0; line < 8; line++) length_lines[line] = 'x;
    $readmemh({base, "_len.hex"}, length_lines);
    if ($isunknown(length_lines[0]) || $isunknown(length_lines[4])) abandon({"no lengths in ", base, "_len.hex"});
    lines = length_lines[0];
    beats = length_lines[1];
    set_bursts = length_lines[2];
    if (set_bursts < 1 || set_bursts > 256 || lines > 4096 || length_lines[3] != set_bursts ||
        length_lines[4] != 0 || beats != set_bursts * beats_per_burst || lines != set_bursts * samples_per_burst)
      abandon({"set ", set_name, " is not whole committed bursts"});
    for (int line = 0; line < lines; line++) in_lines[line] = 'x;
    for (int line = 0; line < beats; line++) out_lines[line] = 'x;
    for (int b = 0; b < set_bursts; b++) load_lines[b] = 'x;
    $readmemh({base, "_in.hex"}, in_lines);
    $readmemh({base, "_out.hex"}, out_lines);
    $readmemh({base, "_load.hex"}, load_lines);
    count = 0;
    for (int line = 0; line < lines; line++) begin
      if ($isunknown(in_lines[line])) abandon($sformatf("%s_in.hex line %0d missing", base, line));
      if (in_lines[line][63]) begin
        first_line[count] = line;
        count++;
      end
    end
    first_line[count] = lines;
    for (int line = 0; line < beats; line++)
      if ($isunknown(out_lines[line])) abandon($sformatf("%s_out.hex line %0d missing", base, line));
    if (count != set_bursts) abandon($sformatf("%0d burst marks for %0d bursts in %s", count, set_bursts, set_name));

    // cfg_rst_n returns LOAD to its reset value, so every burst must use that value
    for (int b = 0; b < set_bursts; b++)
      if (load_lines[b] !== {8'h0, load_default})
        abandon($sformatf("burst %0d of %s takes LOAD %h, not the reset value", b, set_name, load_lines[b]));
    $display("set %s: %0d bursts", set_name, set_bursts);
  endtask

  // register port
  task automatic cfg_step();
    @(posedge cfg_clk);
    #(drive_ns);
  endtask

  // presented at a cfg_clk drive instant; returns at the drive instant after the acknowledge cycle,
  // with the edge that sampled the request. The address stays on the port afterwards, so that
  // read_value keeps showing the register just read.
  task automatic reg_request(logic [7:0] address, output logic [31:0] value, output real sampled_ns);
    int edges;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (edges > 200) abandon($sformatf("no reg_ack for a read of address %h", address));
    end while (reg_ack !== 1'b1);
    if (edges != 2) fail($sformatf("reg_ack for address %h %0d cycles after the request was sampled", address, edges - 1));
    value = reg_rdata;
    sampled_ns = cfg_rise_ns;
    if (address == addr_status && value[1] === 1'b0 && value[0] !== 1'b0)
      fail($sformatf("STATUS reads %h, synced without the clk side out of reset", value));
    cfg_step();
    reg_req = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    real unused;
    cfg_step();
    reg_request(address, value, unused);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s: address %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic wait_status(string what);
    logic [31:0] value;
    for (int poll = 0; poll < 150; poll++) begin
      reg_read(addr_status, value);
      if (value === 32'h3) return;
    end
    abandon($sformatf("%s: STATUS stays %h", what, value));
  endtask

  // sample port
  int position = -1;

  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic withdraw();
    sample_valid = 1'b0;
    sample_data = '0;
    sample_tag = '0;
    sample_last = 1'b0;
  endtask

  task automatic hand_over(string what);
    bit taken;
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      taken = sample_ready === 1'b1;
      waited++;
      if (waited > 20000) abandon({what, " never taken"});
      clk_step();
      if (taken) return;
    end
  endtask

  // expected beats, queued when a burst's first sample is taken
  logic [31:0] expected_beats [$];

  task automatic send_burst(int b);
    logic [63:0] word;
    for (int line = first_line[b]; line < first_line[b + 1]; line++) begin
      word = in_lines[line];
      position = line - first_line[b];
      sample_valid = 1'b1;
      sample_data = word[47:0];
      sample_tag = word[59:48];
      sample_last = word[60];
      hand_over($sformatf("burst %0d sample %0d", b, position));
      if (position == 0) begin
        for (int i = 0; i < beats_per_burst; i++) expected_beats.push_back(out_lines[b * beats_per_burst + i]);
      end
    end
    position = -1;
    withdraw();
  endtask

  // the first count samples of burst b with sample_last on the last of them, a framing error
  int framing_count = 0;

  task automatic send_short(int b, int count);
    logic [63:0] word;
    for (int i = 0; i < count; i++) begin
      word = in_lines[first_line[b] + i];
      sample_valid = 1'b1;
      sample_data = word[47:0];
      sample_tag = word[59:48];
      sample_last = i == count - 1;
      hand_over($sformatf("short burst sample %0d", i));
    end
    withdraw();
    framing_count++;
  endtask

  // soft_ready high in most cycles, so that beats are also held across a fall
  bit ready_pulses = 1'b0;

  initial forever begin
    clk_step();
    soft_ready = ready_pulses ? random_between(0, 6) != 0 : 1'b1;
  end

  // beats
  bit monitoring = 1'b0;
  bit holding = 1'b0;
  logic [31:0] held_beat;
  int beats_checked = 0;

  always @(negedge clk) begin
    logic [31:0] beat;
    logic [31:0] want;
    beat = {soft_last, soft_first, soft_tag, soft_data};
    if (!monitoring || rst_n !== 1'b1) begin
      holding = 1'b0;
    end else begin
      if ($isunknown({sample_ready, soft_valid})) fail($sformatf("sample_ready %b soft_valid %b", sample_ready, soft_valid));
      if (holding && (soft_valid !== 1'b1 || beat !== held_beat)) fail("beat withdrawn or changed before soft_ready");
      if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("beat %h not expected", beat));
        end else begin
          want = expected_beats.pop_front();
          if (beat !== want)
            fail($sformatf("beat %0d of burst %0d: data %h tag %h first %b last %b, expected data %h tag %h first %b last %b",
              beats_checked % beats_per_burst, beats_checked / beats_per_burst, beat[17:0], beat[29:18], beat[30],
              beat[31], want[17:0], want[29:18], want[30], want[31]));
        end
        beats_checked++;
      end
      holding = soft_valid === 1'b1 && soft_ready !== 1'b1;
      held_beat = beat;
    end
  end

  // clk-side outputs move only on a rising clk edge while rst_n is high
  logic [33:0] outputs_before;
  int output_moves = 0;

  always @(sample_ready or soft_valid or soft_data or soft_tag or soft_first or soft_last) begin
    logic [33:0] outputs_now;
    outputs_now = {sample_ready, soft_valid, soft_last, soft_first, soft_tag, soft_data};
    if (monitoring && rst_n === 1'b1) begin
      if (clk === 1'b1 && $realtime - clk_rise_ns < 0.0005) begin
        output_moves++;
      end else begin
        fail($sformatf("clk-side outputs moved %0.3f ns after the clk edge: sample_ready %b -> %b, soft_valid %b -> %b, beat %h -> %h (cfg_rst_n %b)",
          $realtime - clk_rise_ns, outputs_before[33], outputs_now[33], outputs_before[32], outputs_now[32],
          outputs_before[31:0], outputs_now[31:0], cfg_rst_n));
      end
    end
    outputs_before = outputs_now;
  end

  // a release clear of both clocks' rising edges; unless loose, its second and third cfg_clk
  // edges are also clear of clk edges, so that the release count holds without the extra edge
  function automatic bit release_clear(real release_ns, bit loose);
    if (edge_distance(release_ns, clk_rise_ns, clk_period_ns) < clear_ns) return 0;
    if (edge_distance(release_ns, cfg_rise_ns, cfg_period_ns) < clear_ns) return 0;
    if (loose) return 1;
    return edge_distance(edge_after(release_ns, cfg_rise_ns, cfg_period_ns, 2), clk_rise_ns, clk_period_ns) >= clear_ns
      && edge_distance(edge_after(release_ns, cfg_rise_ns, cfg_period_ns, 3), clk_rise_ns, clk_period_ns) >= clear_ns;
  endfunction

  task automatic place_release(real fall_ns, output real release_ns, output bit loose);
    release_ns = fall_ns + reset_ns + 0.5 + real'(random_between(0, 12000)) / 100.0;
    for (int step = 0; step < 400; step++) begin
      loose = step >= 200;
      if (release_clear(release_ns, loose)) return;
      release_ns += 0.37;
    end
    abandon("no reset release keeps clear of the clock edges");
  endtask

  // cfg_rst_n against the clk side
  int clk_falls = 0;
  int clk_near = 0;
  int situation_falls [3] = '{0, 0, 0};
  int situation_near [3] = '{0, 0, 0};
  int fall_samples = 0;
  int reloads_counted = 0;
  int reloads_loose = 0;
  string situation_names [3] = '{"idle", "mid-input", "output"};

  // from just before each clk edge after the fall: sample_ready high before edges 1 to 3, low
  // after edge 3 (or 4 near an edge) until the reload, and high again after the third clk edge
  // past the later of the third cfg_clk edge and the second clk edge after the release
  task automatic watch_ready(real edge_ns, real start_ns, bit near, bit loose, string what);
    real next_ns;
    logic ready;
    logic valid;
    int fall_edge;
    int past_start;
    int taken;
    fall_edge = 0;
    past_start = 0;
    taken = 0;
    next_ns = edge_ns + clk_period_ns;
    forever begin
      #(next_ns - lead_ns - $realtime);
      ready = sample_ready;
      valid = sample_valid;
      fall_edge++;
      if (ready === 1'b1 && valid === 1'b1 && past_start < 3) taken++;
      if (fall_edge <= 3) begin
        if (ready !== 1'b1) begin
          fail($sformatf("%s: sample_ready %b before clk edge %0d after the fall, expected 1", what, ready, fall_edge));
          return;
        end
      end else if (fall_edge == 4 && near) begin
        // the extra edge that a fall near a clk edge may take
      end else if (past_start >= (loose ? 4 : 3)) begin
        if (ready !== 1'b1) begin
          fail($sformatf("%s: sample_ready %b after clk edge %0d of the reload, expected 1", what, ready, past_start));
          return;
        end
      end else if (ready === 1'b1 && past_start < 3) begin
        fail($sformatf("%s: sample_ready high before clk edge %0d after the fall (edge %0d of the reload, %0d samples taken)",
          what, fall_edge, past_start, taken));
        return;
      end
      if (ready === 1'b1 && past_start >= 3) begin
        fall_samples += taken;
        reloads_counted++;
        return;
      end
      if (fall_edge > 400) abandon({what, ": sample_ready never came back"});
      @(posedge clk);
      next_ns = $realtime + clk_period_ns;
      if ($realtime > start_ns + 0.001) past_start++;
    end
  endtask

  // called lead_ns after a rising clk edge at edge_ns whose state fits the situation
  task automatic cfg_reset_fall(int situation, real edge_ns);
    real fall_ns;
    real release_ns;
    real start_ns;
    real second_clk_ns;
    bit near;
    bit loose;
    string what;
    near = clk_falls % 4 == 1;
    #(edge_ns + draw_phase(clk_period_ns, near) - $realtime);
    fall_ns = $realtime;
    near = edge_distance(fall_ns, edge_ns, clk_period_ns) < near_ns;
    what = $sformatf("cfg_rst_n fall %0d (%s, %0.3f ns after a clk edge)", clk_falls, situation_names[situation],
      fall_ns - edge_ns);
    place_release(fall_ns, release_ns, loose);
    start_ns = edge_after(release_ns, cfg_rise_ns, cfg_period_ns, 3);
    second_clk_ns = edge_after(release_ns, clk_rise_ns, clk_period_ns, 2);
    if (second_clk_ns > start_ns) start_ns = second_clk_ns;
    if (situation == output_side && soft_valid !== 1'b1) fail({what, ": soft_valid low at the fall"});
    if (situation == input_side && sample_valid !== 1'b1) fail({what, ": sample_valid low at the fall"});
    cfg_rst_n = 1'b0;
    clk_falls++;
    situation_falls[situation]++;
    if (near) begin
      clk_near++;
      situation_near[situation]++;
    end
    if (loose) reloads_loose++;
    fork
      begin
        #(release_ns - $realtime);
        cfg_rst_n = 1'b1;
      end
      watch_ready(edge_ns, start_ns, near, loose, what);
    join
  endtask

  task automatic settle();
    repeat (random_between(40, 80)) clk_step();
  endtask

  task automatic idle_fall();
    real edge_ns;
    settle();
    @(posedge clk);
    edge_ns = $realtime;
    #(lead_ns);
    if (sample_ready !== 1'b1) abandon("sample_ready low before an idle fall");
    cfg_reset_fall(idle, edge_ns);
    settle();
  endtask

  task automatic burst_with_falls(int b);
    real edge_ns;
    int target;
    int waited;
    target = random_between(5, 140);
    fork
      send_burst(b);
      begin
        wait (position >= target);
        @(posedge clk);
        edge_ns = $realtime;
        #(lead_ns);
        cfg_reset_fall(input_side, edge_ns);
      end
    join

    // a beat picked at random, on an edge that leaves soft_valid high
    target = random_between(0, beats_per_burst - 8);
    waited = 0;
    forever begin
      @(posedge clk);
      edge_ns = $realtime;
      #(lead_ns);
      if (soft_valid === 1'b1 && expected_beats.size() >= 3 && expected_beats.size() <= beats_per_burst - target) break;
      waited++;
      if (waited > 20000) abandon($sformatf("burst %0d: beat %0d never came, %0d beats checked", b, target, beats_checked));
    end
    cfg_reset_fall(output_side, edge_ns);
    drain();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected_beats.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) abandon($sformatf("%0d expected beats never came", expected_beats.size()));
    end
  endtask

  task automatic run_clk_side();
    logic [31:0] value;
    ready_pulses = 1'b1;
    for (int i = 0; i < clk_bursts; i++) begin
      idle_fall();
      burst_with_falls(i % set_bursts);
    end
    ready_pulses = 1'b0;
    repeat (300) clk_step();

    // counters, which cfg_rst_n leaves counting
    repeat (26) @(posedge cfg_clk);
    expect_reg(addr_bursts_in, clk_bursts, "BURSTS_IN after the cfg_rst_n falls");
    expect_reg(addr_bursts_out, clk_bursts, "BURSTS_OUT after the cfg_rst_n falls");
    expect_reg(addr_framing, 0, "FRAMING_ERRORS after the cfg_rst_n falls");
    expect_reg(addr_status, 32'h3, "STATUS after the cfg_rst_n falls");
    if (beats_checked != clk_bursts * beats_per_burst)
      fail($sformatf("%0d beats, expected %0d", beats_checked, clk_bursts * beats_per_burst));

    $display("clk side: %0d cfg_rst_n falls (%0d idle, %0d mid-input, %0d output), %0d within %0.1f ns of a clk edge (%0d, %0d, %0d)",
      clk_falls, situation_falls[idle], situation_falls[input_side], situation_falls[output_side], clk_near, near_ns,
      situation_near[idle], situation_near[input_side], situation_near[output_side]);
    $display("clk side: %0d reloads counted (%0d with the extra edge allowed), %0d samples taken after a fall, %0d beats checked, %0d output moves on clk edges",
      reloads_counted, reloads_loose, fall_samples, beats_checked, output_moves);
    if (clk_falls < least_falls || clk_near < least_near || reloads_counted != clk_falls || output_moves == 0)
      fail("clk side: too few falls, near falls, reloads or output moves checked");
    foreach (situation_falls[s])
      if (situation_falls[s] == 0 || situation_near[s] == 0)
        fail($sformatf("clk side: no fall, or no fall near an edge, in the %s situation", situation_names[s]));
  endtask

  // rst_n against the register reads
  int cfg_near = 0;
  int status_reads [0:4] = '{0, 0, 0, 0, 0};
  int framing_reads [0:1] = '{0, 0};
  int framing_zero = 0;
  int framing_kept = 0;
  int reads_total = 0;

  // a read sampled on edge number index after the fall (0 or less: before it)
  task automatic check_read(logic [7:0] address, logic [31:0] value, int index, bit near, int old_count, string what);
    string label;
    label = $sformatf("%s: %s sampled on cfg_clk edge %0d", what, address == addr_status ? "STATUS" : "FRAMING_ERRORS",
      index);
    reads_total++;
    if (address == addr_status) begin
      status_reads[index <= 0 ? 0 : index >= 4 ? 4 : index]++;
      if (index <= 0) begin
        if (value !== 32'h3) fail($sformatf("%s reads %h, expected 3", label, value));
      end else if (index <= 2) begin
        if (value[31:2] !== 30'h0 || value[1] !== 1'b1) fail($sformatf("%s reads %h, expected bit 1 set", label, value));
      end else if (index == 3 && near) begin
        if (value[31:2] !== 30'h0 || value[1] === 1'b0 && value[0] !== 1'b0)
          fail($sformatf("%s reads %h, expected 0, or bit 1 set one edge late", label, value));
      end else if (value !== 32'h0) begin
        fail($sformatf("%s reads %h, expected 0", label, value));
      end
    end else begin
      framing_reads[index <= 0 ? 0 : 1]++;
      if (index <= 0) begin
        if (value !== 32'(old_count)) fail($sformatf("%s reads %h, expected %h", label, value, old_count));
      end else if (value !== 32'(old_count) && value !== 32'h0) begin
        fail($sformatf("%s reads %h, expected %h or zero", label, value, old_count));
      end else if (value === 32'h0) begin
        framing_zero++;
      end else begin
        framing_kept++;
      end
    end
  endtask

  // reads sampled on every second edge from edge parity - 2 of the fall on, all inside the pulse
  task automatic rst_fall_trial(int trial);
    localparam int reads = 5;
    logic [7:0] addresses [reads];
    logic [31:0] values [reads];
    real sampled [reads];
    real fall_edge_ns;
    real fall_ns;
    real release_ns;
    real phase;
    logic [31:0] value;
    int parity;
    int old_count;
    bit near;
    bit loose;
    string what;
    parity = trial % 2;
    near = trial % 3 == 0;
    for (int j = 0; j < reads; j++) addresses[j] = (j + trial / 2) % 2 ? addr_status : addr_framing;

    // a nonzero FRAMING_ERRORS, read once it has crossed
    clk_step();
    repeat (random_between(3, 12)) send_short(random_between(0, set_bursts - 1), random_between(1, 40));
    repeat (26) @(posedge cfg_clk);
    reg_read(addr_framing, value);
    if (value !== 32'(framing_count) || framing_count == 0)
      fail($sformatf("rst_n trial %0d: FRAMING_ERRORS reads %h before the fall, expected %h", trial, value, framing_count));
    old_count = framing_count;

    phase = draw_phase(cfg_period_ns, near);
    fork
      for (int j = 0; j < reads; j++) reg_request(addresses[j], values[j], sampled[j]);
      begin
        repeat (3 - parity) @(posedge cfg_clk);
        fall_edge_ns = $realtime;
        #(phase);
        rst_n = 1'b0;
        fall_ns = $realtime;
        framing_count = 0;
        place_release(fall_ns, release_ns, loose);
        #(release_ns - $realtime);
        rst_n = 1'b1;
      end
    join
    near = edge_distance(fall_ns, fall_edge_ns, cfg_period_ns) < near_ns;
    if (near) cfg_near++;
    what = $sformatf("rst_n fall %0d (%0.3f ns after a cfg_clk edge)", trial, fall_ns - fall_edge_ns);
    for (int j = 0; j < reads; j++)
      check_read(addresses[j], values[j], int'($floor((sampled[j] - fall_edge_ns) / cfg_period_ns + 0.5)), near, old_count,
        what);

    // reload, and the counters cleared
    if (sampled[reads - 1] >= release_ns) fail({what, ": the last read was sampled after the release"});
    wait_status({what, " release"});
    repeat (26) @(posedge cfg_clk);
    expect_reg(addr_framing, 32'h0, {what, " FRAMING_ERRORS after the reload"});
    expect_reg(addr_bursts_in, 32'h0, {what, " BURSTS_IN after the reload"});
  endtask

  task automatic run_cfg_side();
    int seen;
    int reset_moves;
    for (int trial = 0; trial < cfg_falls; trial++) rst_fall_trial(trial);
    seen = dut.u_registers.u_read_value_check.edge_moves;
    reset_moves = dut.u_registers.u_read_value_check.reset_moves;
    $display("cfg side: %0d rst_n falls, %0d within %0.1f ns of a cfg_clk edge, %0d reads", cfg_falls, cfg_near, near_ns,
      reads_total);
    $display("cfg side: STATUS sampled before the fall %0d, on edge 1 %0d, edge 2 %0d, edge 3 %0d, later %0d",
      status_reads[0], status_reads[1], status_reads[2], status_reads[3], status_reads[4]);
    $display("cfg side: FRAMING_ERRORS sampled before the fall %0d, after it %0d (%0d kept, %0d zero)",
      framing_reads[0], framing_reads[1], framing_kept, framing_zero);
    $display("cfg side: read_value moved on %0d cfg_clk edges, %0d of them during rst_n", seen, reset_moves);
    if (cfg_falls < least_falls || cfg_near < 3 || reset_moves == 0)
      fail("cfg side: too few falls, near falls or read_value moves during rst_n");
    foreach (status_reads[i]) if (status_reads[i] == 0) fail($sformatf("cfg side: no STATUS read in bin %0d", i));
    foreach (framing_reads[i]) if (framing_reads[i] == 0) fail($sformatf("cfg side: no FRAMING_ERRORS read in bin %0d", i));
  endtask

  task automatic watchdog();
    #(real'(watchdog_us) * 1000.0);
    abandon($sformatf("watchdog after %0d us", watchdog_us));
  endtask

  initial begin
    real cfg_phase;
    int violations;
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("set=%s", set_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_bursts=%d", clk_bursts));
    void'($value$plusargs("cfg_falls=%d", cfg_falls));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if (part != "both" && part != "clk" && part != "cfg") abandon({"unknown +part=", part});
    random_state = random_state ^ (seed * 32'h9e3779b1);
    if (random_state == 0) random_state = 1;

    // the cfg_clk phase ends in 3 ps, so its edges never meet a clk edge
    cfg_phase = 2.703 + 1.3 * real'(seed % 5);
    fork
      begin
        #(cfg_phase);
        forever begin
          cfg_clk = ~cfg_clk;
          #(cfg_period_ns / 2.0);
        end
      end
      watchdog();
    join_none
    read_set();

    // both resets for 200 ns
    #(203.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_reg(addr_id, 32'h4D455130, "ID");
    wait_status("power-on reset");
    clk_step();
    monitoring = 1'b1;

    if (part != "cfg") run_clk_side();
    if (part != "clk") run_cfg_side();

    violations = dut.u_registers.u_read_value_check.violations;
    if (violations != 0) fail($sformatf("read_value moved between cfg_clk edges %0d times", violations));
    $display("reset_crossing %s: seed %0d, %0d cycles, %0d errors", part, seed, cycle, errors);
    finish_run();
  end

endmodule

// the read multiplexer of the register block, which reg_rdata captures, moves only on a rising
// cfg_clk edge while cfg_rst_n is high; it also follows reg_addr, which the bench drives after an edge
module read_value_check (
    input wire        cfg_clk,
    input wire        cfg_rst_n,
    input wire        rst_n,
    input wire [7:0]  reg_addr,
    input wire [31:0] read_value
);

    real rise_ns = -1.0;
    real address_ns = -1.0;
    int edge_moves = 0;
    int reset_moves = 0;
    int violations = 0;

    always @(posedge cfg_clk) rise_ns = $realtime;
    always @(reg_addr) address_ns = $realtime;

    // checked after the time step's other updates, so that the edge and address times are current
    always @(read_value) begin
        #0;
        if (cfg_rst_n === 1'b1) begin
            if (cfg_clk === 1'b1 && $realtime - rise_ns < 0.0005) begin
                edge_moves++;
                if (rst_n !== 1'b1) reset_moves++;
            end else if ($realtime - address_ns >= 0.0005) begin
                violations++;
                if (violations <= 10)
                    $error("[%0.3f ns] read_value moved to %h %0.3f ns after the cfg_clk edge (address %h, rst_n %b)",
                        $realtime, read_value, $realtime - rise_ns, reg_addr, rst_n);
            end
        end
    end

endmodule

bind registers read_value_check u_read_value_check (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n_async),
    .rst_n(rst_n_async),
    .reg_addr(reg_addr),
    .read_value(read_value)
);
