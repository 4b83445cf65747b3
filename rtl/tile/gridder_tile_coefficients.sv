module gridder_tile_coefficients (
  input  logic                    clk_core,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    write,
  input  logic [5:0]              address,
  input  logic [17:0]             data,
  output logic [7:0][4:0][17:0]   coefficient
);

  logic [17:0] value;

  assign value = reset ? 18'd0 : data;

  // one gate per register, the reset clocks them all
  for (genvar tap = 0; tap < 8; tap++) begin : g_tap
    for (genvar index = 0; index < 5; index++) begin : g_index
      logic        enable;
      logic        gated_clock;
      logic [17:0] register;

      assign enable = reset | (write & (address == 6'(tap * 8 + index)));

      gridder_clock_gate u_gate (
        .clk(clk_core),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        register <= value;
      end

      assign coefficient[tap][index] = register;
    end
  end

endmodule
