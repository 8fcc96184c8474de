`timescale 1ns/1ps

module scan_shift_tb;

  localparam int chain_count = 16;
    localparam real period_ns = 40.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire sample_ready;
  wire soft_valid;
  wire [17:0] soft_data;
  wire [11:0] soft_tag;
  wire soft_first;
  wire soft_last;
  wire reg_ack;
  wire [31:0] reg_rdata;

  mignonette_eq dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .sample_data(48'd0),
    .sample_tag(12'd0),
    .sample_last(1'b0),
    .soft_valid(soft_valid),
    .soft_ready(1'b0),
    .soft_data(soft_data),
    .soft_tag(soft_tag),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the stitching report
  int length [chain_count];
  int listed [chain_count];

  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int count;
    int current;
    string word;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    foreach (length[k]) begin
      length[k] = -1;
      listed[k] = 0;
    end
    current = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d flops", chain, count) == 2) begin
        if (chain < 0 || chain >= chain_count) $fatal(1, "scan shift: chain %0d out of range", chain);
        length[chain] = count;
        current = chain;
      end else if ($sscanf(line, " %s", word) == 1) begin
        if (current < 0) $fatal(1, "scan shift: line before any chain: %s", line);
        if (word.substr(0, 6) != "scan_in" && word.substr(0, 7) != "scan_out") listed[current]++;
      end
    end
    $fclose(file);
    foreach (length[k]) begin
      if (length[k] <= 0) $fatal(1, "scan shift: chain %0d missing from %s", k, path);
      if (listed[k] != length[k]) $fatal(1, "scan shift: chain %0d lists %0d flops, not %0d", k, listed[k], length[k]);
    end
  endtask

  // a different pseudo-random stream into each chain
  logic [31:0] state [chain_count];
  logic history [chain_count][$];

  function automatic logic next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  int mismatches [chain_count];
  int first_bad [chain_count];

  initial begin
    string path;
    int longest;
    int cycles;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    read_chains(path);
    longest = 0;
    foreach (length[k]) begin
      if (length[k] > longest) longest = length[k];
      state[k] = 32'h1234_5678 + 32'h0101_0101 * k;
      mismatches[k] = 0;
      first_bad[k] = -1;
    end

    // every chain is filled, then emptied of a full length of known bits
    cycles = 2 * longest;

    // drive on the falling edge, compare before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;
      foreach (length[k]) begin
        if (cycle >= length[k] && scan_out[k] !== history[k][cycle - length[k]]) begin
          mismatches[k]++;
          if (first_bad[k] < 0) first_bad[k] = cycle;
        end
      end
      for (int k = 0; k < chain_count; k++) begin
        scan_in[k] = next_bit(k);
        history[k].push_back(scan_in[k]);
      end
      #(period_ns / 2);
      clk = 1'b1;
      cfg_clk = 1'b1;
    end

    foreach (length[k]) begin
      if (mismatches[k] != 0) begin
        $error("scan shift: chain %0d (%0d flops) FAIL, %0d of %0d bits wrong, first at cycle %0d",
               k, length[k], mismatches[k], cycles - length[k], first_bad[k]);
      end else begin
        $display("scan shift: chain %0d (%0d flops) pass, %0d bits", k, length[k], cycles - length[k]);
      end
    end
    if (mismatches.sum() == 0) $display("scan shift: pass");
    $finish;
  end

endmodule

// the clock gate's latch, which the Liberty models leave out
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire GATE,
  input wire CLK,
  input wire SCE
);

  reg enable;

  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;

endmodule
