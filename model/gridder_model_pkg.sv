package gridder_model_pkg;

  localparam int TILES = 8;
  localparam int TAPS = 8;
  localparam int COEFS = 5;
  localparam int SIDE = 16;
  localparam int BEATS = 128;
  localparam int LANES = 4;

  localparam logic [31:0] ID_VALUE = 32'h4752_4431;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PARAMS = 12'h00C;

  localparam longint CELL_MAX = 64'sd2147483647;
  localparam longint CELL_MIN = -64'sd2147483648;

  // register addresses
  function automatic logic [11:0] vis_count_addr(input int tile);
    return 12'h100 + 12'(16 * tile);
  endfunction

  function automatic logic [11:0] subgrid_count_addr(input int tile);
    return 12'h104 + 12'(16 * tile);
  endfunction

  function automatic logic [11:0] drop_count_addr(input int tile);
    return 12'h108 + 12'(16 * tile);
  endfunction

  function automatic logic [11:0] sat_count_addr(input int tile);
    return 12'h10C + 12'(16 * tile);
  endfunction

  function automatic logic [11:0] coef_all_addr(input int tap, input int index);
    return 12'h400 + 12'(32 * tap + 4 * index);
  endfunction

  function automatic logic [11:0] coef_addr(input int tile, input int tap, input int index);
    return 12'h800 + 12'(256 * tile + 32 * tap + 4 * index);
  endfunction

  // visibility beat
  function automatic logic [63:0] pack_visibility(input int re, input int im, input int u, input int v);
    return {16'(v), 16'(u), 16'(im), 16'(re)};
  endfunction

  // horner evaluation of one tap
  function automatic int tap_weight(input int c0, input int c1, input int c2, input int c3, input int c4,
                                    input int f);
    longint h;
    longint w;
    h = longint'(c4) * 4096;
    h = ((h * f) >>> 12) + longint'(c3) * 4096;
    h = ((h * f) >>> 12) + longint'(c2) * 4096;
    h = ((h * f) >>> 12) + longint'(c1) * 4096;
    h = ((h * f) >>> 12) + longint'(c0) * 4096;
    w = (h + 2048) >>> 12;
    if (w < 0) w = 0;
    if (w > 65535) w = 65535;
    return int'(w);
  endfunction

  // product and 24-bit rounding
  function automatic int contribution(input int sample, input int weight_v, input int weight_u);
    longint pr;
    longint pc;
    pr = longint'(sample) * longint'(weight_v);
    pc = pr * longint'(weight_u);
    return int'((pc + 64'sd8388608) >>> 24);
  endfunction

  // known values of the arithmetic, worked by hand
  function automatic int self_test();
    int failures;
    failures = 0;
    if (tap_weight(0, 1, 1, 0, 0, 3072) != 1) failures++;
    if (tap_weight(0, 1, 0, 0, 0, 2048) != 1) failures++;
    if (tap_weight(0, 1, 0, 0, 0, 2047) != 0) failures++;
    if (tap_weight(65535, 0, 0, 0, 0, 1234) != 65535) failures++;
    if (tap_weight(131071, 0, 0, 0, 0, 0) != 65535) failures++;
    if (tap_weight(-1, 0, 0, 0, 0, 4095) != 0) failures++;
    if (tap_weight(1, -1, 0, 0, 0, 1) != 1) failures++;
    if (tap_weight(0, 0, 0, 0, 4096, 2048) != 256) failures++;
    if (tap_weight(0, 0, 0, -3, 5, 4095) != 2) failures++;
    if (contribution(32767, 65535, 65535) != 8388096) failures++;
    if (contribution(-32768, 65535, 65535) != -8388352) failures++;
    if (contribution(1, 128, 65536) != 1) failures++;
    if (contribution(-1, 128, 65536) != 0) failures++;
    if (contribution(-1, 129, 65536) != -1) failures++;
    if (contribution(32767, 1, 65535) != 128) failures++;
    return failures;
  endfunction

  class subgrid_image;
    int tile;
    int index;
    int visibilities;
    logic [127:0] beat [BEATS];

    function new(input int tile, input int index);
      this.tile = tile;
      this.index = index;
      visibilities = 0;
      foreach (beat[b]) beat[b] = '0;
    endfunction
  endclass

  class tile_model;
    int number;
    int coef [TAPS][COEFS];
    int cell_re [SIDE][SIDE];
    int cell_im [SIDE][SIDE];
    int open_visibilities;
    int finished_total;
    int unsigned vis_count;
    int unsigned subgrid_count;
    int unsigned drop_count;
    int unsigned sat_count;
    subgrid_image finished [$];

    function new(input int number);
      this.number = number;
      reset();
    endfunction

    function void clear_grid();
      foreach (cell_re[row, col]) begin
        cell_re[row][col] = 0;
        cell_im[row][col] = 0;
      end
      open_visibilities = 0;
    endfunction

    function void clear_counts();
      vis_count = 0;
      subgrid_count = 0;
      drop_count = 0;
      sat_count = 0;
    endfunction

    function void reset();
      foreach (coef[tap, index]) coef[tap][index] = 0;
      clear_grid();
      clear_counts();
      finished_total = 0;
      finished.delete();
    endfunction

    function void set_coef(input int tap, input int index, input logic [17:0] value);
      coef[tap][index] = int'(signed'(value));
    endfunction

    function int weight(input int tap, input int f);
      return tap_weight(coef[tap][0], coef[tap][1], coef[tap][2], coef[tap][3], coef[tap][4], f);
    endfunction

    function int accumulate(input int current, input int value);
      longint sum;
      sum = longint'(current) + longint'(value);
      if (sum > CELL_MAX) begin
        sum = CELL_MAX;
        sat_count++;
      end else if (sum < CELL_MIN) begin
        sum = CELL_MIN;
        sat_count++;
      end
      return int'(sum);
    endfunction

    function void grid(input logic [63:0] data, input bit last);
      int re;
      int im;
      int row0;
      int col0;
      int row;
      int col;
      int wu [TAPS];
      int wv [TAPS];
      re = int'(signed'(data[15:0]));
      im = int'(signed'(data[31:16]));
      col0 = int'(data[47:44]) - 3;
      row0 = int'(data[63:60]) - 3;
      for (int tap = 0; tap < TAPS; tap++) begin
        wu[tap] = weight(tap, int'(data[43:32]));
        wv[tap] = weight(tap, int'(data[59:48]));
      end

      for (int s = 0; s < TAPS; s++) begin
        row = row0 + s;
        for (int t = 0; t < TAPS; t++) begin
          col = col0 + t;
          if (row < 0 || row >= SIDE || col < 0 || col >= SIDE) begin
            drop_count++;
          end else begin
            cell_re[row][col] = accumulate(cell_re[row][col], contribution(re, wv[s], wu[t]));
            cell_im[row][col] = accumulate(cell_im[row][col], contribution(im, wv[s], wu[t]));
          end
        end
      end

      vis_count++;
      open_visibilities++;
      if (last) finish();
    endfunction

    function void finish();
      subgrid_image image;
      int row;
      int col;
      image = new(number, finished_total);
      image.visibilities = open_visibilities;
      for (int b = 0; b < BEATS; b++) begin
        row = b / 8;
        col = 2 * (b % 8);
        image.beat[b] = {cell_im[row][col + 1], cell_re[row][col + 1], cell_im[row][col], cell_re[row][col]};
      end
      finished.push_back(image);
      finished_total++;
      subgrid_count++;
      clear_grid();
    endfunction
  endclass

  class gridder_model;
    tile_model tiles [TILES];
    bit enable;

    function new();
      foreach (tiles[t]) tiles[t] = new(t);
      enable = 0;
    endfunction

    function void core_reset();
      enable = 0;
      foreach (tiles[t]) tiles[t].reset();
    endfunction

    function void clear_counts();
      foreach (tiles[t]) tiles[t].clear_counts();
    endfunction

    function void write(input logic [11:0] addr, input logic [31:0] data);
      logic [11:0] word;
      int tap;
      int index;
      word = {addr[11:2], 2'b00};
      tap = int'(word[7:5]);
      index = int'(word[4:2]);
      if (word == ADDR_CONTROL) begin
        enable = data[0];
        if (data[1]) clear_counts();
      end else if (word[11] && index < COEFS) begin
        tiles[int'(word[10:8])].set_coef(tap, index, data[17:0]);
      end else if (word[11:8] == 4'h4 && index < COEFS) begin
        foreach (tiles[t]) tiles[t].set_coef(tap, index, data[17:0]);
      end
    endfunction

    // value of a register other than STATUS while the block is quiet
    function logic [31:0] read(input logic [11:0] addr);
      logic [11:0] word;
      int tile;
      word = {addr[11:2], 2'b00};
      tile = int'(word[6:4]);
      if (word == ADDR_ID) return ID_VALUE;
      if (word == ADDR_CONTROL) return {31'd0, enable};
      if (word == ADDR_PARAMS) return 32'(LANES);
      if (word[11:7] == 5'b00010) begin
        case (word[3:2])
          2'd0: return tiles[tile].vis_count;
          2'd1: return tiles[tile].subgrid_count;
          2'd2: return tiles[tile].drop_count;
          default: return tiles[tile].sat_count;
        endcase
      end
      return 32'd0;
    endfunction

    function bit pending_subgrids();
      foreach (tiles[t]) if (tiles[t].finished.size() != 0) return 1;
      return 0;
    endfunction
  endclass

endpackage
