module gridder_tile_fifo (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        push,
  input  logic [64:0] push_entry,
  input  logic        take,
  input  logic        pop,
  output logic        empty,
  output logic        waiting,
  output logic [1:0]  claimed,
  output logic [11:0] take_fraction_u,
  output logic [11:0] take_fraction_v,
  output logic [15:0] head_re,
  output logic [15:0] head_im,
  output logic [3:0]  head_column,
  output logic [3:0]  head_row,
  output logic        head_last
);

  logic [64:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  take_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  pending;

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_pointer] <= push_entry;
    end
  end

  // an entry stays until the gridding stage loads it and the engine only
  // reads it, so claimed counts the entries taken and not yet loaded
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      take_pointer <= '0;
      read_pointer <= '0;
      pending <= '0;
      claimed <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        take_pointer <= take_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      pending <= pending + 3'(push) - 3'(take);
      claimed <= claimed + 2'(take) - 2'(pop);
    end
  end

  assign empty = (pending == 3'd0) & (claimed == 2'd0);
  assign waiting = pending != 3'd0;

  // entry fields
  assign take_fraction_u = entry[take_pointer][43:32];
  assign take_fraction_v = entry[take_pointer][59:48];
  assign head_re = entry[read_pointer][15:0];
  assign head_im = entry[read_pointer][31:16];
  assign head_column = entry[read_pointer][47:44];
  assign head_row = entry[read_pointer][63:60];
  assign head_last = entry[read_pointer][64];

endmodule
