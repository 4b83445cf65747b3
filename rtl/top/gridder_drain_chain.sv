module gridder_drain_chain #(
  parameter logic [23:0] ORDER = {3'd4, 3'd3, 3'd2, 3'd7, 3'd1, 3'd6, 3'd0, 3'd5}
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][127:0]   slot_data,
  input  logic [7:0]          slot_valid,
  output logic [127:0]        chain_data,
  output logic                chain_valid
);

  logic [127:0] stage_data  [8];
  logic [7:0]   stage_valid;

  // stage p sits at the slot that is p-th along the chain
  for (genvar p = 0; p < 8; p++) begin : g_stage
    localparam int SLOT = int'(ORDER[3*p +: 3]);

    logic         previous_valid;
    logic [127:0] previous_data;

    if (p == 0) begin : g_head
      assign previous_valid = 1'b0;
      assign previous_data  = '0;
    end else begin : g_link
      assign previous_valid = stage_valid[p-1];
      assign previous_data  = stage_data[p-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[p] <= 1'b0;
      end else begin
        stage_valid[p] <= slot_valid[SLOT] || previous_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_valid[SLOT]) begin
        stage_data[p] <= slot_data[SLOT];
      end else if (previous_valid) begin
        stage_data[p] <= previous_data;
      end
    end
  end

  assign chain_data  = stage_data[7];
  assign chain_valid = stage_valid[7];

endmodule
