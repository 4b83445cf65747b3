module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] read_value;
  logic        read_collision;
  int unsigned read_serial;
  int unsigned poisoned_serial;
  logic        poisoned;
  realtime     read_time;
  realtime     write_time;
  logic [6:0]  read_address;
  logic [6:0]  write_address;

  initial begin
    read_serial     = 0;
    poisoned_serial = 0;
    poisoned        = 1'b0;
    read_collision  = 1'b0;
    read_time       = -1.0;
    write_time      = -1.0;
    read_address    = '0;
    write_address   = '0;
  end

  // a read and a write of one word at the same edge return undefined data,
  // whichever of the two clock events is seen first
  always @(posedge rclk) begin
    if (ren_in) begin
      read_serial    = read_serial + 1;
      read_value     <= memory[raddr_in];
      read_collision <= (write_time == $realtime) && (write_address == raddr_in);
      read_time      = $realtime;
      read_address   = raddr_in;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if ((read_time == $realtime) && (read_address == waddr_in)) begin
        poisoned        = 1'b1;
        poisoned_serial = read_serial;
      end
      write_time    = $realtime;
      write_address = waddr_in;
    end
  end

  assign rdata_out = (read_collision || (poisoned && poisoned_serial == read_serial)) ? 'x : read_value;

endmodule
