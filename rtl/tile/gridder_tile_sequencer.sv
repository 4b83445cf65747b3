module gridder_tile_sequencer #(
  parameter int LANES = 2,
  localparam int ADDRESS_BITS = $clog2(256 / LANES),
  localparam int DROP_BITS = $clog2(LANES + 1)
) (
  input  logic                                clk_core,
  input  logic                                reset,
  input  logic                                ready,
  input  logic [7:0][15:0]                    next_weight_u,
  input  logic [7:0][15:0]                    next_weight_v,
  input  logic [15:0]                         head_re,
  input  logic [15:0]                         head_im,
  input  logic [3:0]                          head_column,
  input  logic [3:0]                          head_row,
  input  logic                                head_last,
  input  logic                                free_valid,
  input  logic                                free_copy,
  output logic                                transfer,
  output logic                                release_soon,
  output logic [LANES-1:0]                    access,
  output logic [LANES-1:0][ADDRESS_BITS-1:0]  address,
  output logic [LANES-1:0][15:0]              weight,
  output logic signed [31:0]                  product_re,
  output logic signed [31:0]                  product_im,
  output logic                                read_copy,
  output logic                                write_copy,
  output logic                                same_product,
  output logic                                same_capture,
  output logic                                same_write,
  output logic                                quiet,
  output logic [DROP_BITS-1:0]                stat_drop,
  output logic                                stat_vis,
  output logic                                post_valid,
  output logic                                post_copy
);

  localparam int CYCLES = 64 / LANES;
  localparam int COUNT_BITS = $clog2(CYCLES);
  localparam int STEP_BITS = $clog2(8 / LANES);
  localparam int LANE_BITS = $clog2(LANES);

  logic                   active;
  logic [COUNT_BITS-1:0]  slot;
  logic                   fresh;
  logic                   copy;
  logic [1:0]             busy;
  logic                   issuing;
  logic                   final_slot;
  logic signed [15:0]     re;
  logic signed [15:0]     im;
  logic [4:0]             column_base;
  logic [4:0]             row_base;
  logic                   last;
  logic [7:0][15:0]       weight_u;
  logic [7:0][15:0]       weight_v;
  logic [2:0]             kernel_row;
  logic [STEP_BITS-1:0]   step;
  logic [5:0]             row;
  logic                   row_in_grid;
  logic [LANES-1:0]       drop;
  logic [DROP_BITS-1:0]   drop_count;
  logic                   product_copy;
  logic                   capture_copy;
  logic [3:0]             retire;
  logic [3:0]             close;

  // a visibility that opens a subgrid waits while its copy is posted and not freed
  assign issuing = active & ~(fresh & busy[copy]);
  assign transfer = ready & (~active | final_slot);
  assign release_soon = ~active | (issuing & (slot >= COUNT_BITS'(CYCLES - 10)));

  // load the gridding registers
  always_ff @(posedge clk_core) begin
    if (transfer) begin
      re <= head_re;
      im <= head_im;
      column_base <= {1'b0, head_column} - 5'd3;
      row_base <= {1'b0, head_row} - 5'd3;
      last <= head_last;
      weight_u <= next_weight_u;
    end
  end

  // v weights shift down one tap per kernel row
  always_ff @(posedge clk_core) begin
    if (transfer) begin
      weight_v <= next_weight_v;
    end else if (issuing & (step == STEP_BITS'((8 / LANES) - 1))) begin
      weight_v <= weight_v >> 16;
    end
  end

  // visibility and copy state
  always_ff @(posedge clk_core) begin
    if (reset) begin
      active <= 1'b0;
      slot <= '0;
      final_slot <= 1'b0;
      fresh <= 1'b1;
      copy <= 1'b0;
    end else begin
      // a visibility never waits once it has issued, so the last slot is
      // registered a cycle ahead to keep the wide load enable short
      final_slot <= issuing & (slot == COUNT_BITS'(CYCLES - 2));
      if (transfer) begin
        active <= 1'b1;
      end else if (final_slot) begin
        active <= 1'b0;
      end
      if (issuing) begin
        slot <= slot + 1'b1;
      end
      if (final_slot & last) begin
        fresh <= 1'b1;
        copy <= ~copy;
      end else if (issuing) begin
        fresh <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_busy
    always_ff @(posedge clk_core) begin
      if (reset) begin
        busy[index] <= 1'b0;
      end else if (close[3] & (write_copy == 1'(index))) begin
        busy[index] <= 1'b1;
      end else if (free_valid & (free_copy == 1'(index))) begin
        busy[index] <= 1'b0;
      end
    end
  end

  // cells of this cycle
  assign kernel_row = slot[COUNT_BITS-1:COUNT_BITS-3];
  assign step = slot[STEP_BITS-1:0];
  assign row = 6'($signed(row_base)) + 6'(kernel_row);
  assign row_in_grid = row[5:4] == 2'b00;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] offset;
    logic [2:0] tap;
    logic [5:0] column;
    logic       in_grid;

    // lane l takes the columns with column mod LANES = l, west first
    assign offset = (3'(lane) - column_base[2:0]) & 3'(LANES - 1);
    assign tap = 3'(step * LANES) + offset;
    assign column = 6'($signed(column_base)) + 6'(tap);
    assign in_grid = row_in_grid & (column[5:4] == 2'b00);
    assign access[lane] = issuing & in_grid;
    assign drop[lane] = issuing & ~in_grid;
    assign address[lane] = {row[3:0], column[3:LANE_BITS]};
    assign weight[lane] = weight_u[tap];
  end

  always_comb begin
    drop_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_count = drop_count + DROP_BITS'(drop[lane]);
    end
  end

  // row product, shared by the lanes
  always_ff @(posedge clk_core) begin
    if (issuing) begin
      product_re <= re * $signed({1'b0, weight_v[0]});
      product_im <= im * $signed({1'b0, weight_v[0]});
    end
  end

  // copy of each update stage, retire and post
  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_copy <= 1'b0;
      product_copy <= 1'b0;
      capture_copy <= 1'b0;
      write_copy <= 1'b0;
      post_copy <= 1'b0;
      retire <= '0;
      close <= '0;
      stat_vis <= 1'b0;
      post_valid <= 1'b0;
      stat_drop <= '0;
    end else begin
      read_copy <= copy;
      product_copy <= read_copy;
      capture_copy <= product_copy;
      write_copy <= capture_copy;
      post_copy <= write_copy;
      retire <= {retire[2:0], final_slot};
      close <= {close[2:0], final_slot & last};
      stat_vis <= retire[3];
      post_valid <= close[3];
      stat_drop <= drop_count;
    end
  end

  assign same_product = read_copy == product_copy;
  assign same_capture = read_copy == capture_copy;
  assign same_write = read_copy == write_copy;
  assign quiet = ~active & (retire == 4'd0);

endmodule
