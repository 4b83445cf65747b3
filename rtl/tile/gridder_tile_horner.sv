module gridder_tile_horner #(
  parameter int LANES = 2,
  parameter int UNIT = 0,
  localparam int PAIR_BITS = $clog2(8 / LANES)
) (
  input  logic                   clk_core,
  input  logic [7:0][4:0][17:0]  coefficient,
  input  logic                   issue,
  input  logic [PAIR_BITS-1:0]   pair,
  input  logic [1:0]             step,
  input  logic [11:0]            fraction,
  input  logic [PAIR_BITS-1:0]   upcoming_pair,
  input  logic                   feedback,
  input  logic                   last,
  output logic [20:0]            result
);

  logic signed [31:0] operand;
  logic signed [37:0] product_high;
  logic signed [37:0] product_low;
  logic signed [17:0] addend;
  logic signed [44:0] sum;
  logic signed [31:0] leading;

  // multiply, the fraction split in two halves
  always_ff @(posedge clk_core) begin
    if (issue) begin
      product_high <= operand * $signed({1'b0, fraction[11:6]});
      product_low <= operand * $signed({1'b0, fraction[5:0]});
      addend <= coefficient[3'(pair * LANES + UNIT)][3'(3 - step)];
    end
  end

  // the last step adds 2^23 for the final rounding to nearest
  assign sum = (45'(product_high) <<< 6) + 45'(product_low) + 45'($signed({addend, last, 23'd0}));

  // h4 of the next tap waits in the operand register
  assign leading = 32'($signed({coefficient[3'(upcoming_pair * LANES + UNIT)][4], 12'd0}));

  always_ff @(posedge clk_core) begin
    if (feedback) begin
      operand <= sum[43:12];
    end else begin
      operand <= leading;
    end
  end

  always_ff @(posedge clk_core) begin
    if (last) begin
      result <= sum[44:24];
    end
  end

endmodule
