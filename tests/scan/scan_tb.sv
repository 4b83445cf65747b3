`timescale 1ns/1ps

module scan_tb;
`ifdef TOP
  localparam int Chains = 9;
`else
  localparam int Chains = 4;
`endif
  localparam int MaxLength = 8192;

  logic clk_core = 0;
  wire clk_reg = clk_core;
  logic scan_en = 1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // shift mode: both clocks at 10 ns, in phase
  always #5 clk_core = ~clk_core;

  // functional inputs held at 0, resets released
`ifdef TOP
  gridder dut (
    .clk_core, .clk_reg, .rst_core_n(1'b1), .rst_reg_n(1'b1), .scan_en, .scan_in, .scan_out,
    .vis_tvalid(1'b0), .vis_tlast(1'b0), .vis_tdata('0), .vis_tdest('0), .drain_tready(1'b0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .vis_tready(), .drain_tvalid(), .drain_tlast(), .drain_tdata(), .drain_tdest(),
    .reg_ack(), .reg_rdata()
  );
`else
  gridder_tile dut (
    .clk_core, .rst_core_n(1'b1), .scan_en, .scan_in, .scan_out,
    .cfg_valid(1'b0), .cfg_addr('0), .cfg_data('0), .disp_valid(1'b0), .disp_last(1'b0),
    .disp_data('0), .free_valid(1'b0), .free_copy(1'b0), .bank_rd_data('0),
    .bank_rd_copy(), .bank_wr_copy(), .disp_credit(), .idle(), .post_copy(), .post_valid(),
    .stat_vis(), .stat_drop(), .stat_sat(), .bank_rd_addr(), .bank_rd_en(), .bank_wr_addr(),
    .bank_wr_data(), .bank_wr_en()
  );
`endif

  int length [Chains];
  bit parity [Chains];
  bit sent [Chains][MaxLength*2];
  int errors = 0;
  int longest = 0;

  initial begin
    static logic [31:0] lfsr = 32'hace1_2b47;

    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]))
        $fatal(1, "no parity for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end

    // each cycle: sample the outputs ahead of the edge, then drive the next bits
    for (int cycle = 0; cycle < 2 * longest + 16; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < Chains; chain++) begin
        automatic int entered = cycle - length[chain];
        if (entered >= 0 && cycle < 2 * length[chain] + 16 && errors < 20) begin
          if (scan_out[chain] !== (sent[chain][entered] ^ parity[chain])) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][entered] ^ parity[chain]);
            errors++;
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain][cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
    end

    if (errors != 0) $error("SCAN FAIL: %0d mismatches", errors);
    else $display("SCAN PASS: %0d chains, longest %0d", Chains, longest);
    $finish;
  end
endmodule
