module gridder_output_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic [2:0]   push_dest,
  input  logic         push_last,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [2:0]   out_dest,
  output logic         out_last,
  input  logic         port_valid,
  input  logic         port_ready,
  output logic         pop,
  output logic         empty
);

  // the output register is the sixteenth entry
  localparam int ARRAY = 15;

  logic [131:0] array [ARRAY];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   array_count;
  logic         array_empty;
  logic         load;
  logic         bypass;
  logic         array_push;
  logic         array_pop;

  assign pop         = port_valid && port_ready;
  assign array_empty = array_count == 4'd0;
  assign load        = !out_valid || pop;
  assign bypass      = load && array_empty && push_valid;
  assign array_push  = push_valid && !bypass;
  assign array_pop   = load && !array_empty;

  always_ff @(posedge clk) begin
    if (array_push) begin
      array[write_pointer] <= {push_last, push_dest, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      array_count   <= '0;
    end else begin
      if (array_push) begin
        write_pointer <= (write_pointer == 4'(ARRAY - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (array_pop) begin
        read_pointer <= (read_pointer == 4'(ARRAY - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      array_count <= array_count + 4'(array_push) - 4'(array_pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_dest  <= '0;
      out_last  <= 1'b0;
    end else if (load) begin
      if (!array_empty) begin
        out_valid <= 1'b1;
        out_dest  <= array[read_pointer][130:128];
        out_last  <= array[read_pointer][131];
      end else begin
        out_valid <= push_valid;
        out_dest  <= push_dest;
        out_last  <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (!array_empty) begin
        out_data <= array[read_pointer][127:0];
      end else if (push_valid) begin
        out_data <= push_data;
      end
    end
  end

  assign empty = !out_valid && array_empty;

endmodule
