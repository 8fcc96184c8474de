`timescale 1ns/1ps

module xcheck_tb;

  localparam real clk_period_ns = 6.41;
  localparam real cfg_period_ns = 20.0;
  localparam real reset_ns = 160.0;
  localparam int run_cycles = 400;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  wire sample_ready;
  wire soft_valid;
  wire [17:0] soft_data;
  wire [11:0] soft_tag;
  wire soft_first;
  wire soft_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  always #(clk_period_ns / 2) clk = ~clk;
  always #(cfg_period_ns / 2) cfg_clk = ~cfg_clk;

  mignonette_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // both resets together, for the shortest pulse allowed
  bit released = 1'b0;

  initial begin
    #10;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
  end

  // control outputs at every edge of their own clock
  int clk_edges = 0;
  int cfg_edges = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 20) $error("xcheck: %s is %b at %0.2f ns", name, value, $realtime);
  endtask

  always @(posedge clk) begin
    if (released) begin
      clk_edges++;
      if ($isunknown(sample_ready)) report_unknown("sample_ready", sample_ready);
      if ($isunknown(soft_valid)) report_unknown("soft_valid", soft_valid);
      if ($isunknown(soft_first)) report_unknown("soft_first", soft_first);
      if ($isunknown(soft_last)) report_unknown("soft_last", soft_last);
    end
  end

  always @(posedge cfg_clk) begin
    if (released) begin
      cfg_edges++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
    end
  end

  initial begin
    wait (released);
    repeat (run_cycles) @(posedge clk);
    if (clk_edges == 0 || cfg_edges == 0) $error("xcheck: no edge sampled after reset");
    $display("xcheck: %0d clk and %0d cfg_clk edges after reset, %0d unknown outputs, sample_ready %b",
             clk_edges, cfg_edges, unknowns, sample_ready);
    if (unknowns == 0) $display("xcheck: pass");
    $finish;
  end

endmodule
