module gridder_tap_bus #(
  parameter int          WIDTH   = 1,
  parameter int          CONTROL = 0,
  parameter logic [15:0] TAPS    = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            valid_in,
  input  logic [WIDTH-1:0]      payload_in,
  output logic [7:0]            valid_out,
  output logic [7:0][WIDTH-1:0] payload_out
);

  localparam int DATA = WIDTH - CONTROL;

  function automatic int tap_of(int tile);
    return int'(TAPS[2*tile +: 2]);
  endfunction

  function automatic int deepest();
    int depth = 0;
    for (int t = 0; t < 8; t++) begin
      if (tap_of(t) > depth) begin
        depth = tap_of(t);
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = deepest();

  logic [7:0]       stage_valid   [DEPTH+1];
  logic [WIDTH-1:0] stage_payload [DEPTH+1];

  assign stage_valid[0]   = valid_in;
  assign stage_payload[0] = payload_in;

  for (genvar s = 1; s <= DEPTH; s++) begin : g_stage
    logic [7:0]      forward;
    logic [DATA-1:0] data_q;

    for (genvar t = 0; t < 8; t++) begin : g_forward
      assign forward[t] = (tap_of(t) >= s) ? stage_valid[s-1][t] : 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= '0;
      end else begin
        stage_valid[s] <= forward;
      end
    end

    always_ff @(posedge clk) begin
      if (|forward) begin
        data_q <= stage_payload[s-1][DATA-1:0];
      end
    end

    // the control bits in the top of the payload travel like the valids
    if (CONTROL > 0) begin : g_control
      logic [CONTROL-1:0] control_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          control_q <= '0;
        end else begin
          control_q <= stage_payload[s-1][WIDTH-1 -: CONTROL] & {CONTROL{|forward}};
        end
      end

      assign stage_payload[s] = {control_q, data_q};
    end else begin : g_data
      assign stage_payload[s] = data_q;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_tap
    assign valid_out[t]   = stage_valid[tap_of(t)][t];
    assign payload_out[t] = stage_payload[tap_of(t)];
  end

endmodule
