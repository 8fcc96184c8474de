`timescale 1ns/1ps

module backpressure_tb;

  localparam real clk_half_ns = 3.205;
  localparam real cfg_half_ns = 10.0;
  localparam real drive_ns = 1.0;
  localparam int samples_per_burst = 148;
  localparam int beats_per_burst = 116;
  localparam int latency_limit = 1500;

  localparam logic [7:0] addr_id = 8'h00;
  localparam logic [7:0] addr_control = 8'h01;
  localparam logic [7:0] addr_load = 8'h02;
  localparam logic [7:0] addr_status = 8'h03;
  localparam logic [7:0] addr_bursts_in = 8'h04;
  localparam logic [7:0] addr_bursts_out = 8'h05;
  localparam logic [7:0] addr_framing = 8'h06;

  // a factorizer without the hold at the first sample would let each burst go when the engine
  // reaches its filter-pass wait, 748 cycles after the last sample (stage-latency run), and accept
  // one every 748 + 148 cycles
  localparam int factorizer_exit = 748;
  localparam int accept_period = factorizer_exit + samples_per_burst;
  localparam int fifth_accepted = 4 * accept_period;
  localparam int fifth_factored = fifth_accepted + samples_per_burst - 1 + factorizer_exit;

  // one burst period of margin
  localparam int hold_default = fifth_factored + accept_period;

  // one burst ahead of the factorizer's exit, one in each W buffer and one in each T buffer
  localparam int in_flight_limit = 5;

  // plusargs
  string release_mode = "full";
  string cases = "tests/cases";
  // the soft values of edges, edge_bits and end_rows turn on the end rows' taps, coefficients and
  // roots, which the bursts held behind the factorizer must keep
  string set_name = "workload,edges,edge_bits,end_rows";
  int unsigned seed = 1;
  int repeats = 2;
  int hold_cycles = hold_default;
  int watchdog_cycles = 400000;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  always #(clk_half_ns) clk = ~clk;
  always #(cfg_half_ns) cfg_clk = ~cfg_clk;
  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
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
    if (errors <= 30) $display("[cycle %0d] ERROR %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL backpressure %s: %0d errors", release_mode, errors);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic abandon(string message);
    fail(message);
    finish_run();
  endtask

  // own random numbers
  int unsigned random_state;

  function automatic int random_between(int low, int high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + int'((random_state >> 8) % (high - low + 1));
  endfunction

  // case set
  logic [63:0] in_lines [0:4095];
  logic [31:0] out_lines [0:4095];
  logic [31:0] load_lines [0:255];
  logic [31:0] length_lines [0:7];
  int transfers;
  int set_beats;
  int set_bursts;
  int first_line [0:256];

  // one set, appended to those read before it
  task automatic read_one_set(string name);
    string base;
    int count;
    int lines;
    int beats;
    int bursts;
    base = {cases, "/", name};
    for (int line = 0; line < 8; line++) length_lines[line] = 'x;
    $readmemh({base, "_len.hex"}, length_lines);
    if ($isunknown(length_lines[0]) || $isunknown(length_lines[4])) abandon({"no lengths in ", base, "_len.hex"});
    lines = length_lines[0];
    beats = length_lines[1];
    bursts = length_lines[2];

    // committed bursts only, so beat n belongs to burst n / 116
    if (transfers + lines > 4096 || set_bursts + bursts > 256 || bursts < 1)
      abandon({"sizes out of range in ", base});
    if (length_lines[3] != bursts || length_lines[4] != 0 || beats != bursts * beats_per_burst ||
        lines != bursts * samples_per_burst)
      abandon({"set ", name, " has framing errors or uncommitted bursts"});
    $readmemh({base, "_in.hex"}, in_lines, transfers);
    $readmemh({base, "_out.hex"}, out_lines, set_beats);
    $readmemh({base, "_load.hex"}, load_lines, set_bursts);

    count = 0;
    for (int line = transfers; line < transfers + lines; line++) begin
      if ($isunknown(in_lines[line])) abandon($sformatf("%s_in.hex line %0d missing", base, line - transfers));
      if (in_lines[line][63]) begin
        first_line[set_bursts + count] = line;
        count++;
      end
    end
    for (int line = set_beats; line < set_beats + beats; line++)
      if ($isunknown(out_lines[line])) abandon($sformatf("%s_out.hex line %0d missing", base, line - set_beats));
    for (int b = set_bursts; b < set_bursts + bursts; b++)
      if ($isunknown(load_lines[b])) abandon($sformatf("%s_load.hex line %0d missing", base, b - set_bursts));
    if (count != bursts) abandon($sformatf("%0d burst marks for %0d bursts in %s", count, bursts, name));
    transfers += lines;
    set_beats += beats;
    set_bursts += bursts;
    first_line[set_bursts] = transfers;
    for (int b = set_bursts - bursts; b < set_bursts; b++)
      if (!in_lines[first_line[b + 1] - 1][60]) abandon($sformatf("burst %0d has no sample_last", b));
  endtask

  // sets named in a comma-separated list, offered in that order
  task automatic read_set();
    int from = 0;
    transfers = 0;
    set_beats = 0;
    set_bursts = 0;
    for (int i = 0; i <= set_name.len(); i++)
      if (i == set_name.len() || set_name[i] == ",") begin
        if (i > from) read_one_set(set_name.substr(from, i - 1));
        from = i + 1;
      end
    if (set_bursts < 1) abandon({"no set in +set=", set_name});
    $display("sets %s: %0d bursts, %0d samples, %0d beats, offered %0d times", set_name, set_bursts, transfers,
             set_beats, repeats);
  endtask

  // register port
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

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  // burst records, indexed by burst in offer order
  int offered_bursts;
  longint first_accept [0:1023];
  longint last_accept [0:1023];
  longint last_beat [0:1023];
  int started = 0;
  int finished = 0;
  int most_in_flight = 0;
  int held_bursts = -1;
  longint release_cycle = -1;
  longint stalled_since = -1;
  logic [23:0] current_load = 24'h000400;
  bit draining = 1'b0;
  int beat_count = 0;
  int expected_beats;
  bit waiting = 1'b0;
  logic [31:0] waiting_beat;

  // a changed LOAD is written at least 24 cfg_clk cycles ahead of the burst's first sample, with the
  // last sample of the burst before it withdrawn
  task automatic update_load(int b);
    logic [23:0] wanted;
    wanted = load_lines[b % set_bursts][23:0];
    if (wanted == current_load) return;
    sample_valid = 1'b0;
    sample_last = 1'b0;
    reg_write_word(addr_load, {8'h0, wanted});
    current_load = wanted;
    repeat (25) @(posedge cfg_clk);
    @(posedge clk);
    #(drive_ns);
  endtask

  // sample source, back to back with sample_valid high throughout
  task automatic offer_bursts();
    for (int b = 0; b < offered_bursts; b++) begin
      int set_burst;
      set_burst = b % set_bursts;
      update_load(b);
      for (int line = first_line[set_burst]; line < first_line[set_burst + 1]; line++) begin
        int position;
        logic [63:0] word;
        position = line - first_line[set_burst];
        word = in_lines[line];
        sample_valid = 1'b1;
        sample_data = word[47:0];
        sample_tag = word[59:48];
        sample_last = word[60];
        forever begin
          @(negedge clk);
          if (sample_ready === 1'b1) break;
          if (position == 0 && stalled_since < 0) stalled_since = cycle;
          if (position != 0 && position != 61)
            fail($sformatf("burst %0d: sample_ready low at sample %0d", b, position));
        end
        if (position == 0) begin
          stalled_since = -1;
          first_accept[b] = cycle + 1;
          started++;
          if (started - finished > most_in_flight) most_in_flight = started - finished;
          if (started - finished > in_flight_limit)
            fail($sformatf("burst %0d accepted with %0d bursts in flight, limit %0d", b, started - finished,
                           in_flight_limit));
        end
        if (position == samples_per_burst - 1) last_accept[b] = cycle + 1;
        @(posedge clk);
        #(drive_ns);
      end
    end
    sample_valid = 1'b0;
    sample_data = '0;
    sample_tag = '0;
    sample_last = 1'b0;
  endtask

  // soft_ready hold and release
  task automatic drive_soft_ready();
    wait (started > 0);
    while (cycle < first_accept[0] + hold_cycles) begin
      @(posedge clk);
      #(drive_ns);
    end
    held_bursts = started;
    release_cycle = cycle;
    $display("release at cycle %0d: %0d bursts taken during the hold, %0d beats out, first sample waiting since %0d",
             cycle, started, beat_count, stalled_since);
    if (stalled_since < 0) fail("the input did not back up during the hold");
    if (release_mode == "full") begin
      soft_ready = 1'b1;
    end else begin
      while (!draining) begin
        soft_ready = 1'b1;
        repeat (random_between(1, 40)) @(posedge clk);
        #(drive_ns);
        soft_ready = 1'b0;

        // long gaps keep every buffer full, short ones let the stages drain in part
        repeat (random_between(1, random_between(0, 1) ? 600 : 30)) @(posedge clk);
        #(drive_ns);
      end
    end
  endtask

  // cycles by bursts in flight
  longint occupancy [0:in_flight_limit];

  always @(posedge clk)
    if (release_cycle >= 0 && !draining && started - finished >= 0 && started - finished <= in_flight_limit)
      occupancy[started - finished] <= occupancy[started - finished] + 1;

  // soft-value monitor

  always @(negedge clk) begin
    logic [31:0] beat;
    logic [31:0] expected;
    int b;
    beat = {soft_last, soft_first, soft_tag, soft_data};
    if (rst_n !== 1'b1) begin
      waiting = 1'b0;
    end else if (soft_valid === 1'b1) begin
      if (waiting && beat !== waiting_beat)
        fail($sformatf("beat %0d changed from %h to %h while soft_ready was low", beat_count, waiting_beat, beat));
      if (soft_ready) begin
        waiting = 1'b0;
        if (beat_count >= expected_beats) begin
          fail($sformatf("beat %h beyond the %0d expected", beat, expected_beats));
        end else begin
          expected = out_lines[beat_count % set_beats];
          b = beat_count / beats_per_burst;
          if (beat !== expected)
            fail($sformatf("burst %0d beat %0d: got %h, expected %h", b, beat_count % beats_per_burst, beat,
                           expected));
          if (beat_count % beats_per_burst == beats_per_burst - 1) begin
            last_beat[b] = cycle + 1;
            finished++;
          end
        end
        beat_count++;
      end else begin
        waiting = 1'b1;
        waiting_beat = beat;
      end
    end else if (waiting) begin
      fail($sformatf("soft_valid fell before beat %0d was taken", beat_count));
      waiting = 1'b0;
    end
  end

  // counters, read 24 cfg_clk cycles or more after the last event
  task automatic check_counter(logic [7:0] address, int want, string name);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== 32'(want & 16'hffff)) fail($sformatf("%s reads %0d, expected %0d", name, value, want & 16'hffff));
  endtask

  task automatic report();
    int worst = 0;
    int worst_burst = -1;
    string line;
    for (int b = 0; b < offered_bursts; b++) begin
      int latency;
      latency = int'(last_beat[b] - last_accept[b]);
      $display("burst %2d: first sample at cycle %6d, last sample at %6d, last beat at %6d, latency %5d", b,
               first_accept[b], last_accept[b], last_beat[b], latency);
      if (last_accept[b] > release_cycle && latency > worst) begin
        worst = latency;
        worst_burst = b;
      end
    end
    if (worst_burst < 0) fail("no burst's last sample came after the release");
    $display("backpressure %s: hold %0d cycles, %0d bursts taken in it, up to %0d in flight (limit %0d)",
             release_mode, hold_cycles, held_bursts, most_in_flight, in_flight_limit);
    $display("backpressure %s: latency after the release up to %0d cycles (burst %0d)", release_mode, worst,
             worst_burst);
    line = "";
    for (int count = 0; count <= in_flight_limit; count++)
      line = {line, $sformatf(" %0d:%0d", count, occupancy[count])};
    $display("backpressure %s: cycles after the release by bursts in flight%s", release_mode, line);
    if (release_mode == "full" && worst > latency_limit)
      fail($sformatf("latency %0d cycles over %0d with soft_ready high", worst, latency_limit));
  endtask

  initial begin
    logic [31:0] value;
    int polls;
    void'($value$plusargs("release=%s", release_mode));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("set=%s", set_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("repeat=%d", repeats));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    if (release_mode != "full" && release_mode != "pulses") abandon({"unknown +release=", release_mode});
    random_state = seed ^ 32'h6a09e667;
    for (int count = 0; count <= in_flight_limit; count++) occupancy[count] = 0;
    $display("hold: %0d cycles after the first sample; with soft_ready high the fifth burst would be accepted at %0d",
             hold_cycles, fifth_accepted);
    $display("hold: and leave the factorizer at %0d (%0d x %0d + %0d + %0d)", fifth_factored, 4, accept_period,
             samples_per_burst - 1, factorizer_exit);
    read_set();
    offered_bursts = set_bursts * repeats;
    expected_beats = set_beats * repeats;
    if (offered_bursts < 5 || offered_bursts > 1024) abandon($sformatf("%0d bursts offered", offered_bursts));

    // both resets for 200 ns, released between edges
    #(203.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    reg_read_word(addr_id, value);
    if (value !== 32'h4D455130) fail($sformatf("ID reads %h", value));
    reg_write_word(addr_load, {8'h0, load_lines[0][23:0]});
    current_load = load_lines[0][23:0];
    reg_write_word(addr_control, 32'h1);
    polls = 0;
    do begin
      reg_read_word(addr_status, value);
      polls++;
      if (polls > 100) abandon($sformatf("STATUS stays at %h", value));
    end while (value !== 32'h3);

    @(posedge clk);
    #(drive_ns);
    fork
      offer_bursts();
      drive_soft_ready();
      begin
        repeat (watchdog_cycles) @(posedge clk);
        abandon($sformatf("watchdog: %0d of %0d beats after %0d cycles", beat_count, expected_beats,
                          watchdog_cycles));
      end
    join_none
    wait (beat_count >= expected_beats && finished == offered_bursts);

    // quiet period for extra beats
    draining = 1'b1;
    repeat (700) @(posedge clk);
    #(drive_ns);
    soft_ready = 1'b1;
    repeat (3000) @(posedge clk);
    repeat (200) @(posedge clk);
    repeat (26) @(posedge cfg_clk);
    check_counter(addr_bursts_in, offered_bursts, "BURSTS_IN");
    check_counter(addr_bursts_out, offered_bursts, "BURSTS_OUT");
    check_counter(addr_framing, 0, "FRAMING_ERRORS");
    if (beat_count != expected_beats) fail($sformatf("%0d beats, expected %0d", beat_count, expected_beats));
    report();
    finish_run();
  end

endmodule
