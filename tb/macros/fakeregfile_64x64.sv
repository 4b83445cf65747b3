module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_value;
  logic [5:0]  read_address;
  realtime     read_time;
  realtime     write_time [64];

  initial begin
    read_address = '0;
    read_time    = -1.0;
    for (int word = 0; word < 64; word++) begin
      write_time[word] = -2.0;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_value   <= memory[raddr_in];
      read_address <= raddr_in;
      read_time    <= $realtime;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in]     <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time[waddr_in] <= $realtime;
    end
  end

  // a write to the word being read at the same edge leaves the read data
  // undefined, whichever of the two clock events comes first
  assign rdata_out = (write_time[read_address] == read_time) ? 'x : read_value;

endmodule
