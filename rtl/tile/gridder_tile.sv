module gridder_tile #(
  parameter int LANES = 4
) (
  input  logic                                  clk_core,
  input  logic                                  rst_core_n,
  input  logic                                  scan_en,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out,
  input  logic                                  disp_valid,
  input  logic [63:0]                           disp_data,
  input  logic                                  disp_last,
  output logic                                  disp_credit,
  input  logic                                  cfg_valid,
  input  logic [5:0]                            cfg_addr,
  input  logic [17:0]                           cfg_data,
  output logic [LANES-1:0]                      bank_rd_en,
  output logic [LANES*$clog2(256/LANES)-1:0]    bank_rd_addr,
  output logic                                  bank_rd_copy,
  input  logic [LANES*64-1:0]                   bank_rd_data,
  output logic [LANES-1:0]                      bank_wr_en,
  output logic [LANES*$clog2(256/LANES)-1:0]    bank_wr_addr,
  output logic                                  bank_wr_copy,
  output logic [LANES*64-1:0]                   bank_wr_data,
  output logic                                  post_valid,
  output logic                                  post_copy,
  input  logic                                  free_valid,
  input  logic                                  free_copy,
  output logic                                  stat_vis,
  output logic [$clog2(LANES+1)-1:0]            stat_drop,
  output logic [$clog2(2*LANES+1)-1:0]          stat_sat,
  output logic                                  idle
);

  localparam int ADDRESS_BITS = $clog2(256 / LANES);
  localparam int SATURATED_BITS = $clog2(2 * LANES + 1);

  logic                                reset;
  logic                                config_valid;
  logic [5:0]                          config_address;
  logic [17:0]                         config_data;
  logic [7:0][4:0][17:0]               coefficient;
  logic                                fifo_empty;
  logic                                waiting;
  logic [1:0]                          claimed;
  logic [11:0]                         fraction_u;
  logic [11:0]                         fraction_v;
  logic [15:0]                         head_re;
  logic [15:0]                         head_im;
  logic [3:0]                          head_column;
  logic [3:0]                          head_row;
  logic                                head_last;
  logic                                take;
  logic                                ready;
  logic                                transfer;
  logic                                release_soon;
  logic [7:0][15:0]                    next_weight_u;
  logic [7:0][15:0]                    next_weight_v;
  logic [LANES-1:0]                    access;
  logic [LANES-1:0][ADDRESS_BITS-1:0]  address;
  logic [LANES-1:0][15:0]              weight;
  logic signed [31:0]                  product_re;
  logic signed [31:0]                  product_im;
  logic                                same_product;
  logic                                same_capture;
  logic                                same_write;
  logic                                quiet;
  logic [LANES-1:0][1:0]               saturated;
  logic [LANES-1:0]                    lane_busy;
  logic [SATURATED_BITS-1:0]                 saturated_count;

  // the synchronous reset is registered once here and fanned out from this flop
  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  assign scan_out = 4'd0;

  // configuration bus
  always_ff @(posedge clk_core) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_valid) begin
      config_address <= cfg_addr;
      config_data <= cfg_data;
    end
  end

  gridder_tile_coefficients u_coefficients (
    .clk_core(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_valid),
    .address(config_address),
    .data(config_data),
    .coefficient(coefficient)
  );

  // input fifo, an entry is popped when the gridding stage loads it
  gridder_tile_fifo u_fifo (
    .clk_core(clk_core),
    .reset(reset),
    .push(disp_valid),
    .push_entry({disp_last, disp_data}),
    .take(take),
    .pop(transfer),
    .empty(fifo_empty),
    .waiting(waiting),
    .claimed(claimed),
    .take_fraction_u(fraction_u),
    .take_fraction_v(fraction_v),
    .head_re(head_re),
    .head_im(head_im),
    .head_column(head_column),
    .head_row(head_row),
    .head_last(head_last)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= transfer;
    end
  end

  gridder_tile_weights #(
    .LANES(LANES)
  ) u_weights (
    .clk_core(clk_core),
    .reset(reset),
    .coefficient(coefficient),
    .waiting(waiting),
    .claimed(claimed),
    .take_fraction_u(fraction_u),
    .take_fraction_v(fraction_v),
    .release_soon(release_soon),
    .transfer(transfer),
    .take(take),
    .ready(ready),
    .weight_u(next_weight_u),
    .weight_v(next_weight_v)
  );

  gridder_tile_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk_core(clk_core),
    .reset(reset),
    .ready(ready),
    .next_weight_u(next_weight_u),
    .next_weight_v(next_weight_v),
    .head_re(head_re),
    .head_im(head_im),
    .head_column(head_column),
    .head_row(head_row),
    .head_last(head_last),
    .free_valid(free_valid),
    .free_copy(free_copy),
    .transfer(transfer),
    .release_soon(release_soon),
    .access(access),
    .address(address),
    .weight(weight),
    .product_re(product_re),
    .product_im(product_im),
    .read_copy(bank_rd_copy),
    .write_copy(bank_wr_copy),
    .same_product(same_product),
    .same_capture(same_capture),
    .same_write(same_write),
    .quiet(quiet),
    .stat_drop(stat_drop),
    .stat_vis(stat_vis),
    .post_valid(post_valid),
    .post_copy(post_copy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gridder_tile_lane #(
      .ADDRESS_BITS(ADDRESS_BITS)
    ) u_lane (
      .clk_core(clk_core),
      .reset(reset),
      .access(access[lane]),
      .address(address[lane]),
      .weight(weight[lane]),
      .product_re(product_re),
      .product_im(product_im),
      .same_product(same_product),
      .same_capture(same_capture),
      .same_write(same_write),
      .read_data(bank_rd_data[lane*64 +: 64]),
      .read_enable(bank_rd_en[lane]),
      .read_address(bank_rd_addr[lane*ADDRESS_BITS +: ADDRESS_BITS]),
      .write_enable(bank_wr_en[lane]),
      .write_address(bank_wr_addr[lane*ADDRESS_BITS +: ADDRESS_BITS]),
      .write_data(bank_wr_data[lane*64 +: 64]),
      .saturated(saturated[lane]),
      .busy(lane_busy[lane])
    );
  end

  // status
  always_comb begin
    saturated_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      saturated_count = saturated_count + SATURATED_BITS'(saturated[lane][0]) + SATURATED_BITS'(saturated[lane][1]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stat_sat <= '0;
      idle <= 1'b1;
    end else begin
      stat_sat <= saturated_count;
      idle <= fifo_empty & quiet & ~(|lane_busy);
    end
  end

endmodule
