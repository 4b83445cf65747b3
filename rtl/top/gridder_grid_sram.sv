module gridder_grid_sram #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data
);

  logic read_clk;
  logic write_clk;

  gridder_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  gridder_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  if (ADDRESS_BITS == 6) begin : g_words64
    fakeregfile_64x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data)
    );
  end else begin : g_words128
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data)
    );
  end

endmodule
