module gridder_tile_weights #(
  parameter int LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   reset,
  input  logic [7:0][4:0][17:0]  coefficient,
  input  logic                   waiting,
  input  logic [1:0]             claimed,
  input  logic [11:0]            take_fraction_u,
  input  logic [11:0]            take_fraction_v,
  input  logic                   release_soon,
  input  logic                   transfer,
  output logic                   take,
  output logic                   ready,
  output logic [7:0][15:0]       weight_u,
  output logic [7:0][15:0]       weight_v
);

  localparam int CYCLES = 64 / LANES;
  localparam int COUNT_BITS = $clog2(CYCLES);
  localparam int PAIRS = 8 / LANES;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic                  claim_allowed;
  logic                  active;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [11:0]           fraction_u;
  logic [11:0]           fraction_v;
  logic [11:0]           fraction;
  logic                  sum_valid;
  logic [1:0]            sum_step;
  logic [PAIR_BITS-1:0]  sum_pair;
  logic                  sum_direction;
  logic                  write_valid;
  logic [PAIR_BITS-1:0]  write_pair;
  logic                  write_direction;
  logic                  feedback;
  logic                  last;
  logic [LANES-1:0][20:0] result;
  logic [LANES-1:0][15:0] weight;

  // a visibility may start while the next weights still hold the previous
  // one, if the gridding stage loads them within nine cycles, before the
  // first new weight lands
  assign claim_allowed = (claimed == 2'd0) | ((claimed == 2'd1) & release_soon);
  assign take = waiting & (~active | (count == COUNT_BITS'(CYCLES - 1))) & claim_allowed;

  // schedule: pair of taps, Horner step, direction
  assign count_next = count + 1'b1;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      active <= 1'b0;
      count <= '0;
      ready <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (count == COUNT_BITS'(CYCLES - 1)) begin
        active <= 1'b0;
      end
      if (active) begin
        count <= count_next;
      end
      if (write_valid & (write_pair == PAIR_BITS'(PAIRS - 1)) & write_direction) begin
        ready <= 1'b1;
      end else if (transfer) begin
        ready <= 1'b0;
      end
      sum_valid <= active;
      write_valid <= last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      fraction_u <= take_fraction_u;
      fraction_v <= take_fraction_v;
    end
  end

  // fraction of the next step, registered ahead of the multipliers
  always_ff @(posedge clk_core) begin
    if (take) begin
      fraction <= take_fraction_u;
    end else if (active) begin
      fraction <= count[0] ? fraction_u : fraction_v;
    end
  end

  always_ff @(posedge clk_core) begin
    if (active) begin
      sum_step <= count[2:1];
      sum_pair <= count[COUNT_BITS-1:3];
      sum_direction <= count[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (last) begin
      write_pair <= sum_pair;
      write_direction <= sum_direction;
    end
  end

  assign feedback = sum_valid & (sum_step != 2'd3);
  assign last = sum_valid & (sum_step == 2'd3);

  // Horner units, unit l takes the taps l, l + LANES, ...
  for (genvar unit = 0; unit < LANES; unit++) begin : g_unit
    gridder_tile_horner #(
      .LANES(LANES),
      .UNIT(unit)
    ) u_horner (
      .clk_core(clk_core),
      .coefficient(coefficient),
      .issue(active),
      .pair(count[COUNT_BITS-1:3]),
      .step(count[2:1]),
      .fraction(fraction),
      .upcoming_pair(count_next[COUNT_BITS-1:3]),
      .feedback(feedback),
      .last(last),
      .result(result[unit])
    );

    // clamp to 0..65535
    assign weight[unit] = result[unit][20] ? 16'h0000 : (|result[unit][19:16]) ? 16'hffff : result[unit][15:0];

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      always_ff @(posedge clk_core) begin
        if (write_valid & (write_pair == PAIR_BITS'(pair)) & ~write_direction) begin
          weight_u[pair * LANES + unit] <= weight[unit];
        end
        if (write_valid & (write_pair == PAIR_BITS'(pair)) & write_direction) begin
          weight_v[pair * LANES + unit] <= weight[unit];
        end
      end
    end
  end

endmodule
