module gridder_dispatcher (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_done,

  input  logic [1:0]            closed,
  output logic [1:0]            release_buffer,
  input  logic [1:0][4:0]       run_count,
  input  logic [1:0][15:0][7:0] run_end,
  input  logic [1:0][15:0][2:0] run_tile,
  input  logic [1:0][15:0]      run_last,

  output logic                  read_enable,
  output logic                  read_buffer,
  output logic [7:0]            read_address,
  input  logic [1:0][63:0]      read_data,

  input  logic [7:0]            credit_return,
  output logic [7:0]            tile_quiet,

  output logic [7:0]            dispatch_valid,
  output logic                  dispatch_last,
  output logic [63:0]           dispatch_data
);

  localparam logic [2:0] FIFO_DEPTH = 3'd4;

  logic             active;
  logic             buffer;
  logic [7:0]       next_index [16];
  logic [15:0]      done;
  logic [15:0]      head;
  logic [15:0]      head_q;
  logic [3:0]       last_grant;
  logic             grant_valid;
  logic [15:0]      grant;
  logic [2:0]       credit [8];
  logic             credits_loaded;
  logic [7:0]       credit_in;
  logic             pending_valid;
  logic [7:0]       pending_tile;
  logic             pending_last;
  logic             pending_buffer;

  logic [2:0]       tile_of [16];
  logic [7:0]       end_of [16];
  logic [15:0]      last_of;
  logic [7:0]       credit_ok;
  logic [15:0]      eligible;
  logic [15:0]      upper;
  logic [15:0]      pick;
  logic [3:0]       pick_index;
  logic             all_done;
  logic [7:0]       grant_index;
  logic [7:0]       grant_end;
  logic [7:0]       grant_tile;
  logic             grant_last_flag;
  logic             at_end;

  for (genvar r = 0; r < 16; r++) begin : g_run
    assign tile_of[r] = run_tile[buffer][r];
    assign end_of[r]  = run_end[buffer][r];
    assign last_of[r] = run_last[buffer][r];
  end

  // head of each tile's runs
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      head[r] = !done[r];
      for (int older = 0; older < r; older++) begin
        if ((tile_of[older] == tile_of[r]) && !done[older]) begin
          head[r] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= head;
    end
  end

  // round-robin selection
  for (genvar t = 0; t < 8; t++) begin : g_credit_ok
    assign credit_ok[t] = credit[t] != 3'd0;
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      eligible[r] = active && head_q[r] && !done[r] && credit_ok[tile_of[r]] && !(grant_valid && grant[r]);
      upper[r]    = eligible[r] && (4'(r) > last_grant);
    end
  end

  always_comb begin
    pick       = '0;
    pick_index = '0;
    for (int r = 15; r >= 0; r--) begin
      if (eligible[r]) begin
        pick       = 16'(1) << r;
        pick_index = 4'(r);
      end
    end
    for (int r = 15; r >= 0; r--) begin
      if (upper[r]) begin
        pick       = 16'(1) << r;
        pick_index = 4'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant       <= '0;
      last_grant  <= '0;
    end else begin
      grant_valid <= |eligible;
      grant       <= pick;
      if (|eligible) begin
        last_grant <= pick_index;
      end
    end
  end

  // granted run
  always_comb begin
    grant_index     = '0;
    grant_end       = '0;
    grant_tile      = '0;
    grant_last_flag = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (grant[r]) begin
        grant_index     = grant_index | next_index[r];
        grant_end       = grant_end | end_of[r];
        grant_tile      = grant_tile | (8'(1) << tile_of[r]);
        grant_last_flag = grant_last_flag | last_of[r];
      end
    end
  end

  assign at_end       = grant_index == grant_end;
  assign read_enable  = grant_valid;
  assign read_buffer  = buffer;
  assign read_address = grant_index;

  // buffer load, progress and release
  assign all_done       = &done;
  assign release_buffer = {active && all_done && buffer, active && all_done && !buffer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      buffer <= 1'b0;
      done   <= '1;
    end else if (!active) begin
      if (closed[buffer]) begin
        active <= 1'b1;
        for (int r = 0; r < 16; r++) begin
          done[r] <= 5'(r) >= run_count[buffer];
        end
      end
    end else if (all_done) begin
      active <= 1'b0;
      buffer <= !buffer;
    end else if (grant_valid && at_end) begin
      done <= done | grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      next_index[0] <= '0;
      for (int r = 1; r < 16; r++) begin
        next_index[r] <= end_of[r-1] + 8'd1;
      end
    end else if (grant_valid) begin
      for (int r = 0; r < 16; r++) begin
        if (grant[r]) begin
          next_index[r] <= grant_index + 8'd1;
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_loaded <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        credit[t] <= '0;
      end
    end else if (!credits_loaded) begin
      if (clear_done) begin
        credits_loaded <= 1'b1;
        for (int t = 0; t < 8; t++) begin
          credit[t] <= FIFO_DEPTH;
        end
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        credit[t] <= credit[t] - 3'(grant_valid && grant_tile[t]) + 3'(credit_in[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_quiet <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        tile_quiet[t] <= !credits_loaded || (credit[t] == FIFO_DEPTH);
      end
    end
  end

  // read data and bus launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_tile   <= '0;
      pending_last   <= 1'b0;
      pending_buffer <= 1'b0;
    end else begin
      pending_valid  <= grant_valid;
      pending_tile   <= grant_valid ? grant_tile : 8'd0;
      pending_last   <= grant_valid && at_end && grant_last_flag;
      pending_buffer <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
      dispatch_last  <= 1'b0;
    end else begin
      dispatch_valid <= pending_tile;
      dispatch_last  <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      dispatch_data <= read_data[pending_buffer];
    end
  end

endmodule
