module gridder_reset_async_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_sync_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset_sync_n = stage_second;

endmodule
