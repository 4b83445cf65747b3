module gridder_tile_lane #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                     clk_core,
  input  logic                     reset,
  input  logic                     access,
  input  logic [ADDRESS_BITS-1:0]  address,
  input  logic [15:0]              weight,
  input  logic signed [31:0]       product_re,
  input  logic signed [31:0]       product_im,
  input  logic                     same_product,
  input  logic                     same_capture,
  input  logic                     same_write,
  input  logic [63:0]              read_data,
  output logic                     read_enable,
  output logic [ADDRESS_BITS-1:0]  read_address,
  output logic                     write_enable,
  output logic [ADDRESS_BITS-1:0]  write_address,
  output logic [63:0]              write_data,
  output logic [1:0]               saturated,
  output logic                     busy
);

  logic [15:0]              weight_u;
  logic                     hit_product;
  logic                     hit_capture;
  logic                     hit_write;
  logic [3:0]               select;
  logic                     product_valid;
  logic [ADDRESS_BITS-1:0]  product_address;
  logic [3:0]               product_select;
  logic signed [31:0]       re_high;
  logic [31:0]              re_low;
  logic signed [31:0]       im_high;
  logic [31:0]              im_low;
  logic signed [47:0]       re_rounding;
  logic signed [47:0]       im_rounding;
  logic                     capture_valid;
  logic [ADDRESS_BITS-1:0]  capture_address;
  logic [3:0]               capture_select;
  logic signed [23:0]       re_rounded;
  logic signed [23:0]       im_rounded;
  logic [63:0]              captured;
  logic [63:0]              older;
  logic                     older_valid;
  logic [63:0]              oldest;
  logic [63:0]              operand;
  logic signed [32:0]       re_total;
  logic signed [32:0]       im_total;
  logic                     re_overflow;
  logic                     im_overflow;
  logic [31:0]              re_sum;
  logic [31:0]              im_sum;

  // read issue
  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= access;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      read_address <= address;
      weight_u <= weight;
    end
  end

  // the updates issued one, two and three cycles earlier write at or after
  // this read, so each is a forwarding source and the youngest match wins
  assign hit_product = product_valid & (read_address == product_address) & same_product;
  assign hit_capture = capture_valid & (read_address == capture_address) & same_capture;
  assign hit_write = write_enable & (read_address == write_address) & same_write;
  assign select[0] = hit_product;
  assign select[1] = hit_capture & ~hit_product;
  assign select[2] = hit_write & ~hit_capture & ~hit_product;
  assign select[3] = ~hit_write & ~hit_capture & ~hit_product;

  // cell product in two halves of the row product
  always_ff @(posedge clk_core) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      product_address <= read_address;
      product_select <= select;
      re_high <= $signed(product_re[31:16]) * $signed({1'b0, weight_u});
      re_low <= product_re[15:0] * weight_u;
      im_high <= $signed(product_im[31:16]) * $signed({1'b0, weight_u});
      im_low <= product_im[15:0] * weight_u;
    end
  end

  // round to 24 bits, nearest with ties up
  assign re_rounding = (48'(re_high) <<< 16) + $signed({16'd0, re_low}) + 48'sh800000;
  assign im_rounding = (48'(im_high) <<< 16) + $signed({16'd0, im_low}) + 48'sh800000;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (product_valid) begin
      capture_address <= product_address;
      capture_select <= product_select;
      re_rounded <= re_rounding[47:24];
      im_rounded <= im_rounding[47:24];
      captured <= read_data;
    end
  end

  // forwarding select and saturating add
  assign operand = ({64{capture_select[0]}} & write_data)
                 | ({64{capture_select[1]}} & older)
                 | ({64{capture_select[2]}} & oldest)
                 | ({64{capture_select[3]}} & captured);
  assign re_total = 33'($signed(operand[31:0])) + 33'(re_rounded);
  assign im_total = 33'($signed(operand[63:32])) + 33'(im_rounded);
  assign re_overflow = re_total[32] != re_total[31];
  assign im_overflow = im_total[32] != im_total[31];
  assign re_sum = re_overflow ? {re_total[32], {31{~re_total[32]}}} : re_total[31:0];
  assign im_sum = im_overflow ? {im_total[32], {31{~im_total[32]}}} : im_total[31:0];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_enable <= 1'b0;
      saturated <= 2'b00;
      older_valid <= 1'b0;
    end else begin
      write_enable <= capture_valid;
      saturated <= {im_overflow, re_overflow} & {2{capture_valid}};
      older_valid <= write_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_valid) begin
      write_address <= capture_address;
      write_data <= {im_sum, re_sum};
    end
  end

  // the two sums before the write port, kept for forwarding
  always_ff @(posedge clk_core) begin
    if (write_enable) begin
      older <= write_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (older_valid) begin
      oldest <= older;
    end
  end

  assign busy = read_enable | product_valid | capture_valid | write_enable;

endmodule
