module gridder_bank_switch #(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    tile_read_enable,
  input  logic [LANES*$clog2(256/LANES)-1:0]  tile_read_address,
  input  logic                                tile_read_copy,
  output logic [LANES*64-1:0]                 tile_read_data,
  input  logic [LANES-1:0]                    tile_write_enable,
  input  logic [LANES*$clog2(256/LANES)-1:0]  tile_write_address,
  input  logic                                tile_write_copy,
  input  logic [LANES*64-1:0]                 tile_write_data,

  input  logic                                command_valid,
  input  logic                                command_read,
  input  logic                                command_free,
  input  logic                                command_clear,
  input  logic                                command_copy,
  input  logic [6:0]                          command_address,

  output logic [127:0]                        drain_data,
  output logic                                drain_valid,
  output logic                                free_valid,
  output logic                                free_copy
);

  localparam int ADDRESS_BITS = $clog2(256 / LANES);
  localparam int PAIRS = LANES / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic                    read_q;
  logic                    read_copy_q;
  logic [6:0]              read_beat_q;
  logic [LANES-1:0]        zero_lanes_q;
  logic                    zero_both_q;
  logic                    zero_copy_q;
  logic [ADDRESS_BITS-1:0] zero_address_q;
  logic [PAIRS-1:0]        drain_pair_q;
  logic                    drain_copy_q;
  logic                    free_q;
  logic                    free_copy_q;
  logic                    tile_copy_q;

  logic [ADDRESS_BITS-1:0] read_word;
  logic [LANES-1:0]        read_lanes;
  logic [PAIRS-1:0]        read_pair;
  logic                    clear;
  logic [63:0]             macro_data [LANES][2];
  logic [63:0]             lane_drain_data [LANES];

  // a drain beat is a word and the pair of lanes that holds its two columns
  assign read_word = ADDRESS_BITS'(read_beat_q >> PAIR_BITS);
  assign clear     = command_valid && command_clear;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign read_pair[pair]        = read_q && ((read_beat_q & 7'(PAIRS - 1)) == 7'(pair));
    assign read_lanes[2*pair]     = read_pair[pair];
    assign read_lanes[2*pair + 1] = read_pair[pair];
  end

  // drain and clear commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      read_copy_q  <= 1'b0;
      zero_lanes_q <= '0;
      zero_both_q  <= 1'b0;
      zero_copy_q  <= 1'b0;
      drain_pair_q <= '0;
      drain_copy_q <= 1'b0;
      free_q       <= 1'b0;
      free_copy_q  <= 1'b0;
      tile_copy_q  <= 1'b0;
    end else begin
      read_q       <= command_valid && command_read;
      read_copy_q  <= command_copy;
      zero_lanes_q <= clear ? '1 : read_lanes;
      zero_both_q  <= clear;
      zero_copy_q  <= read_copy_q;
      drain_pair_q <= read_pair;
      drain_copy_q <= read_copy_q;
      free_q       <= command_valid && command_free;
      free_copy_q  <= command_copy;
      tile_copy_q  <= tile_read_copy;
    end
  end

  // a clear command carries the word, a read command the beat
  always_ff @(posedge clk) begin
    read_beat_q    <= command_address;
    zero_address_q <= clear ? command_address[ADDRESS_BITS-1:0] : read_word;
  end

  // macros, lane by copy
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      logic                    tile_read_hit;
      logic                    drain_read_hit;
      logic                    tile_write_hit;
      logic                    zero_hit;
      logic                    read_enable;
      logic [ADDRESS_BITS-1:0] read_address;
      logic                    write_enable;
      logic [ADDRESS_BITS-1:0] write_address;
      logic [63:0]             write_data;

      assign tile_read_hit  = tile_read_enable[lane] && (tile_read_copy == 1'(copy));
      assign drain_read_hit = read_lanes[lane] && (read_copy_q == 1'(copy));
      assign tile_write_hit = tile_write_enable[lane] && (tile_write_copy == 1'(copy));
      assign zero_hit       = zero_lanes_q[lane] && (zero_both_q || (zero_copy_q == 1'(copy)));

      assign read_enable   = tile_read_hit || drain_read_hit;
      assign read_address  = tile_read_hit ? tile_read_address[ADDRESS_BITS*lane +: ADDRESS_BITS] : read_word;
      assign write_enable  = tile_write_hit || zero_hit;
      assign write_address = tile_write_hit ? tile_write_address[ADDRESS_BITS*lane +: ADDRESS_BITS] : zero_address_q;
      assign write_data    = tile_write_hit ? tile_write_data[64*lane +: 64] : 64'd0;

      gridder_grid_sram #(
        .ADDRESS_BITS (ADDRESS_BITS)
      ) u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_data[lane][copy]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end

    assign tile_read_data[64*lane +: 64] = tile_copy_q ? macro_data[lane][1] : macro_data[lane][0];
    assign lane_drain_data[lane]         = drain_copy_q ? macro_data[lane][1] : macro_data[lane][0];
  end

  // the even column of a beat is the lower lane of its pair
  always_comb begin
    drain_data = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (drain_pair_q[pair]) begin
        drain_data = drain_data | {lane_drain_data[2*pair + 1], lane_drain_data[2*pair]};
      end
    end
  end

  assign drain_valid = |drain_pair_q;
  assign free_valid  = free_q;
  assign free_copy   = free_copy_q;

endmodule
