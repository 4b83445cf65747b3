module gridder_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          stage[s] <= '0;
        end
      end else begin
        stage[0] <= data_in;
        for (int s = 1; s < STAGES; s++) begin
          stage[s] <= stage[s-1];
        end
      end
    end

    assign data_out = stage[STAGES-1];
  end

endmodule
