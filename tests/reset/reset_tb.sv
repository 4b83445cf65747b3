`timescale 1ns/1ps

module reset_tb;
  localparam real CorePeriod = 0.889;
  localparam real RegPeriod = 10.0;
  localparam real ResetLength = 30.0;

  logic clk_core = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;

  always #(CorePeriod / 2) clk_core = ~clk_core;
  always #(RegPeriod / 2) clk_reg = ~clk_reg;

  wire         vis_tready;
  wire         drain_tvalid;
  wire [127:0] drain_tdata;
  wire [2:0]   drain_tdest;
  wire         drain_tlast;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [8:0]   scan_out;

  // idle host, every input known from the start
  gridder dut (
    .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
    .vis_tvalid(1'b0), .vis_tready, .vis_tdata('0), .vis_tdest('0), .vis_tlast(1'b0),
    .drain_tvalid, .drain_tready(1'b1), .drain_tdata, .drain_tdest, .drain_tlast,
    .reg_req(1'b0), .reg_ack, .reg_write(1'b0), .reg_addr('0), .reg_wdata('0), .reg_rdata,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // drain_tdata is a data field that the resets leave alone
  wire [47:0] control = {vis_tready, drain_tvalid, drain_tdest, drain_tlast, reg_ack, reg_rdata, scan_out};
  string names [7] = '{"vis_tready", "drain_tvalid", "drain_tdest", "drain_tlast", "reg_ack", "reg_rdata", "scan_out"};

  real check_from;
  int reg_cycles;
  int errors = 0;
  realtime last_unknown = -1;

  initial begin
    if (!$value$plusargs("check_from_ns=%f", check_from)) check_from = ResetLength;
    if (!$value$plusargs("reg_cycles=%d", reg_cycles)) reg_cycles = 400;

    #(ResetLength);
    rst_core_n = 1;
    rst_reg_n = 1;

    #(reg_cycles * RegPeriod);
    if (last_unknown >= 0) $display("last unknown control output at %.3f ns", last_unknown);
    else $display("no unknown control output seen");
    $display("drain_tdata at the end: %s", $isunknown(drain_tdata) ? "unknown bits" : "known");
    if (errors != 0) $error("RESET FAIL: %0d samples with an unknown control output after %.1f ns", errors, check_from);
    else $display("RESET PASS: control outputs known from %.1f ns for %0d clk_reg cycles", check_from, reg_cycles);
    $finish;
  end

  // sample at both clocks' falling edges, away from every launch edge
  always @(negedge clk_core or negedge clk_reg) begin
    if ($isunknown(control)) begin
      last_unknown = $realtime;
      if ($realtime >= check_from) begin
        errors++;
        if (errors <= 10)
          $display("%.3f ns: vis_tready %b drain_tvalid %b drain_tdest %b drain_tlast %b reg_ack %b reg_rdata %h scan_out %b",
                   $realtime, vis_tready, drain_tvalid, drain_tdest, drain_tlast, reg_ack, reg_rdata, scan_out);
      end
    end
  end
endmodule
