module gridder_staging_writer (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  vis_tvalid,
  input  logic                  vis_tready,
  input  logic [63:0]           vis_tdata,
  input  logic [2:0]            vis_tdest,
  input  logic                  vis_tlast,
  output logic                  ready,

  input  logic                  enable,
  input  logic                  clear_done,
  output logic                  staging_empty,

  output logic [1:0]            closed,
  input  logic [1:0]            release_buffer,
  output logic [1:0][4:0]       run_count,
  output logic [1:0][15:0][7:0] run_end,
  output logic [1:0][15:0][2:0] run_tile,
  output logic [1:0][15:0]      run_last,

  input  logic                  read_enable,
  input  logic                  read_buffer,
  input  logic [7:0]            read_address,
  output logic [1:0]            sram_enable,
  output logic [1:0]            sram_write,
  output logic [1:0][7:0]       sram_address,
  output logic [63:0]           sram_write_data
);

  logic        in_valid;
  logic [63:0] in_data;
  logic [2:0]  in_dest;
  logic        in_last;

  logic        fill_buffer;
  logic [1:0]  buffer_closed;
  logic [8:0]  beat_count [2];
  logic [4:0]  runs [2];
  logic        open_valid;
  logic [2:0]  open_tile;
  logic [4:0]  idle_count;
  logic        ready_q;

  logic        other_buffer;
  logic        fill_active;
  logic        other_free;
  logic        extend;
  logic        run_overflow;
  logic        target;
  logic [7:0]  write_index;
  logic [3:0]  write_entry;
  logic        close_full;
  logic        close_idle;
  logic        room;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_dest  <= '0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= vis_tvalid && vis_tready;
      in_dest  <= vis_tdest;
      in_last  <= vis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (vis_tvalid && vis_tready) begin
      in_data <= vis_tdata;
    end
  end

  // placement of the beat
  assign other_buffer = !fill_buffer;
  assign fill_active  = !buffer_closed[fill_buffer];
  assign other_free   = !buffer_closed[other_buffer];
  assign extend       = open_valid && (open_tile == in_dest);
  assign run_overflow = !extend && (runs[fill_buffer] == 5'd16);
  assign target       = run_overflow ? other_buffer : fill_buffer;
  assign write_index  = run_overflow ? 8'd0 : beat_count[fill_buffer][7:0];
  assign close_full   = in_valid && (write_index == 8'd255);

  always_comb begin
    if (run_overflow) begin
      write_entry = 4'd0;
    end else if (extend) begin
      write_entry = runs[fill_buffer][3:0] - 4'd1;
    end else begin
      write_entry = runs[fill_buffer][3:0];
    end
  end

  assign close_idle = !in_valid
                   && (idle_count == 5'd16)
                   && fill_active
                   && other_free
                   && (beat_count[fill_buffer] != 9'd0);

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer   <= 1'b0;
      buffer_closed <= 2'b00;
      beat_count[0] <= '0;
      beat_count[1] <= '0;
      runs[0]       <= '0;
      runs[1]       <= '0;
      open_valid    <= 1'b0;
      open_tile     <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_buffer[b]) begin
          buffer_closed[b] <= 1'b0;
          beat_count[b]    <= '0;
          runs[b]          <= '0;
        end
      end

      if (in_valid) begin
        beat_count[target] <= {1'b0, write_index} + 9'd1;
        if (run_overflow) begin
          runs[target] <= 5'd1;
        end else if (!extend) begin
          runs[target] <= runs[fill_buffer] + 5'd1;
        end
        open_valid <= !in_last;
        open_tile  <= in_dest;
      end

      if (in_valid && run_overflow) begin
        buffer_closed[fill_buffer] <= 1'b1;
        fill_buffer                <= other_buffer;
      end

      if (close_full) begin
        buffer_closed[target] <= 1'b1;
        fill_buffer           <= !target;
        open_valid            <= 1'b0;
      end

      if (close_idle) begin
        buffer_closed[fill_buffer] <= 1'b1;
        fill_buffer                <= other_buffer;
        open_valid                 <= 1'b0;
      end
    end
  end

  // run lists
  always_ff @(posedge clk) begin
    if (in_valid) begin
      run_end[target][write_entry]  <= write_index;
      run_tile[target][write_entry] <= in_dest;
      run_last[target][write_entry] <= in_last;
    end
  end

  // idle timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (in_valid || (vis_tvalid && !other_free)) begin
      // a beat offered while the other buffer is closed is no idle cycle:
      // the writer itself refuses it
      idle_count <= '0;
    end else if (idle_count != 5'd16) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // ready leaves room for the beat in the input register, the beat that
  // may be taken in this cycle and the one taken in the next, since it is
  // computed from the state before the first of them is written. The runs
  // that the first two open are known in this cycle, so only the third is
  // counted as a possible new run: at most 15 known runs leave room for it.
  logic [4:0] runs_known;
  logic       port_new_run;
  assign port_new_run = vis_tvalid && vis_tready
                     && (in_valid ? (in_last || (vis_tdest != in_dest))
                                  : !(open_valid && (open_tile == vis_tdest)));
  assign runs_known = runs[fill_buffer] + 5'(in_valid && !extend) + 5'(port_new_run);
  assign room = (beat_count[fill_buffer] <= 9'd253) && (runs_known <= 5'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable && clear_done && fill_active && (other_free || room);
    end
  end

  assign ready = ready_q;

  // sram ports
  for (genvar b = 0; b < 2; b++) begin : g_port
    always_comb begin
      if (buffer_closed[b]) begin
        sram_enable[b]  = read_enable && (read_buffer == 1'(b));
        sram_write[b]   = 1'b0;
        sram_address[b] = read_address;
      end else begin
        sram_enable[b]  = in_valid && (target == 1'(b));
        sram_write[b]   = 1'b1;
        sram_address[b] = write_index;
      end
    end

    assign run_count[b] = runs[b];
  end

  assign sram_write_data = in_data;
  assign closed          = buffer_closed;
  assign staging_empty   = (buffer_closed == 2'b00) && (beat_count[fill_buffer] == 9'd0) && !in_valid;

endmodule
