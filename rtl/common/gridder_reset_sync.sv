module gridder_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic              reset_sync_n,
  output logic [COPIES-1:0] reset_copy_n
);

  gridder_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_copy_n <= {COPIES{reset_sync_n}};
  end

endmodule
