module gridder_reg_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,
  input  logic [17:0] reg_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        request,
  output logic        held_write,
  output logic [9:0]  held_word,
  output logic [17:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic returned_ack;
  logic start;
  logic take;

  gridder_sync u_ack_sync (
    .clk      (clk_reg),
    .data_in  (core_ack),
    .data_out (returned_ack)
  );

  // request, acknowledge and release
  assign start = reg_req && !request && !ack && !returned_ack;
  assign take  = request && !ack && returned_ack && core_ready;

  // The request level falls in the cycle after the acknowledge is taken, well
  // inside the shortest core reset, so a core reset that follows an access
  // already acknowledged never performs it again.
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack     <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack) begin
        request <= 1'b0;
      end

      if (take) begin
        ack <= 1'b1;
      end else if (!request && !reg_req && !returned_ack) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      held_write <= reg_write;
      held_word  <= reg_word;
      held_wdata <= reg_wdata;
    end
  end

  // core_ready falls asynchronously, so only the acknowledge flop depends on
  // it and the read data is taken on the returned acknowledge alone
  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (request && !ack && returned_ack) begin
      rdata <= core_rdata;
    end
  end

endmodule
