module gridder_drain_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] post_valid,
  input  logic [7:0] post_copy,
  input  logic       pop,
  output logic       entry_valid,
  output logic [2:0] entry_tile,
  output logic       entry_copy,
  output logic       empty
);

  logic [7:0] pending;
  logic [7:0] pending_copy;
  logic [7:0] taken;
  logic [2:0] taken_tile;
  logic [3:0] entry [16];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       push;

  // lowest waiting tile first
  always_comb begin
    taken      = '0;
    taken_tile = '0;
    for (int t = 7; t >= 0; t--) begin
      if (pending[t]) begin
        taken      = 8'(1) << t;
        taken_tile = 3'(t);
      end
    end
  end

  assign push = |pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      pending_copy <= '0;
    end else begin
      pending <= (pending & ~taken) | post_valid;
      for (int t = 0; t < 8; t++) begin
        if (post_valid[t]) begin
          pending_copy[t] <= post_copy[t];
        end
      end
    end
  end

  // fifo of tile and copy
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {taken_tile, pending_copy[taken_tile]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  assign entry_valid = count != 5'd0;
  assign entry_tile  = entry[read_pointer][3:1];
  assign entry_copy  = entry[read_pointer][0];
  assign empty       = (count == 5'd0) && (pending == 8'd0);

endmodule
