package gridder_tb_pkg;

  import gridder_model_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic last;
  } tile_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0] dest;
    logic last;
    logic [15:0] gap;
  } vis_item_t;

  class random_source;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed | 64'd1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(input int low, input int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(word() % 100) < percent;
    endfunction
  endclass

  class stimulus;
    random_source rng;
    tile_beat_t pending [TILES][$];
    vis_item_t queue [$];
    int track_u [TILES];
    int track_v [TILES];

    function new(input random_source rng);
      this.rng = rng;
      foreach (track_u[t]) begin
        track_u[t] = 16'h8000;
        track_v[t] = 16'h8000;
      end
    endfunction

    function void add(input int tile, input logic [63:0] data, input bit last);
      tile_beat_t beat;
      beat.data = data;
      beat.last = last;
      pending[tile].push_back(beat);
    endfunction

    function int clamp(input int value, input int low, input int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    // a baseline track: each visibility lies within 0.75 cells of the last
    function logic [63:0] track(input int tile, input int amplitude);
      track_u[tile] = clamp(track_u[tile] + rng.range(-3072, 3072), 16'h3000, 16'hBFFF);
      track_v[tile] = clamp(track_v[tile] + rng.range(-3072, 3072), 16'h3000, 16'hBFFF);
      return pack_visibility(rng.range(-amplitude, amplitude - 1), rng.range(-amplitude, amplitude - 1),
                             track_u[tile], track_v[tile]);
    endfunction

    function void add_subgrids(input int tile, input int count, input int size, input int amplitude);
      for (int n = 0; n < count; n++)
        for (int k = 0; k < size; k++)
          add(tile, track(tile, amplitude), k == size - 1);
    endfunction

    function void add_workload(input int count, input int size, input int amplitude);
      for (int t = 0; t < TILES; t++) add_subgrids(t, count, size, amplitude);
    endfunction

    // runs of at most run_length beats in rotation over the tiles, gap idle cycles before each run
    function void schedule(input int run_length, input int gap);
      bit any;
      int n;
      tile_beat_t beat;
      vis_item_t item;
      do begin
        any = 1'b0;
        for (int t = 0; t < TILES; t++) begin
          n = 0;
          while (pending[t].size() != 0 && n < run_length) begin
            beat = pending[t].pop_front();
            item.data = beat.data;
            item.dest = 3'(t);
            item.last = beat.last;
            item.gap = (n == 0) ? 16'(gap) : 16'd0;
            queue.push_back(item);
            n++;
            any = 1'b1;
            if (beat.last) break;
          end
        end
      end while (any);
    endfunction

    // a beat already offered stays on the bus until it is taken
    function void flush(input bit keep_head);
      vis_item_t held;
      bit keep;
      keep = keep_head && queue.size() != 0;
      if (keep) held = queue[0];
      queue.delete();
      if (keep) queue.push_back(held);
      foreach (pending[t]) pending[t].delete();
    endfunction

    // end every subgrid that the model or the queues leave open
    function void close_open(input gridder_model model);
      bit open;
      for (int t = 0; t < TILES; t++) begin
        open = model.tiles[t].open_visibilities != 0;
        foreach (queue[i]) if (int'(queue[i].dest) == t) open = !queue[i].last;
        if (pending[t].size() != 0) pending[t][pending[t].size() - 1].last = 1'b1;
        else if (open) add(t, track(t, 8192), 1'b1);
      end
    endfunction

    // pairs whose kernels share kernel rows: B lies dv rows below A and du columns east of it
    function void add_forwarding_chain(input int tile, input int sizes [4]);
      int shifts [12];
      int drops [3];
      int index;
      int total;
      int boundary;
      int count;
      int col_a;
      int row_a;
      int du;
      int dv;
      bit last;
      shifts = '{4, 0, -4, 6, 2, -2, 5, 1, -1, 7, 3, -5};
      drops = '{7, 6, 5};
      total = 0;
      foreach (sizes[n]) total += sizes[n];
      index = 0;
      boundary = sizes[0];
      count = 0;
      for (int k = 0; k < total; k += 2) begin
        du = shifts[(k / 2 + tile) % 12];
        dv = drops[(k / 24) % 3];
        col_a = rng.range(du < 0 ? -du : 0, du > 0 ? 15 - du : 15);
        row_a = rng.range(0, 15 - dv);
        for (int half = 0; half < 2; half++) begin
          last = (index == boundary - 1);
          add(tile, pack_visibility(rng.range(-30000, 30000), rng.range(-30000, 30000),
                                    ((col_a + half * du) << 12) | rng.range(0, 4095),
                                    ((row_a + half * dv) << 12) | rng.range(0, 4095)), last);
          if (last && count < 3) begin
            count++;
            boundary += sizes[count];
          end
          index++;
        end
      end
    endfunction

    // kernels on every edge and corner, then anywhere
    function void add_edge_set(input int tile, input int size);
      int corners [8][2];
      int u;
      int v;
      corners = '{'{0, 0}, '{15, 0}, '{0, 15}, '{15, 15}, '{7, 0}, '{0, 7}, '{15, 8}, '{8, 15}};
      for (int k = 0; k < 2 * size; k++) begin
        if (k < 8) begin
          u = (corners[(k + tile) % 8][0] << 12) | (k[0] ? 4095 : 0);
          v = (corners[(k + tile) % 8][1] << 12) | (k[1] ? 4095 : rng.range(0, 4095));
        end else begin
          u = rng.range(0, 65535);
          v = rng.range(0, 65535);
          if (k % 7 == 0) u = ((rng.range(0, 1) * 15) << 12) | rng.range(0, 4095);
          if (k % 5 == 0) v = ((rng.range(0, 1) * 15) << 12) | rng.range(0, 4095);
        end
        add(tile, pack_visibility(rng.range(-32768, 32767), rng.range(-32768, 32767), u, v),
            k == size - 1 || k == 2 * size - 1);
      end
    endfunction
  endclass

endpackage
