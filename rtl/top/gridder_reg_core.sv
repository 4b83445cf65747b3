module gridder_reg_core #(
  parameter int LANES = 4,
  // cycles for which a post keeps DRAIN_IDLE at 0, from the cycle after it
  // arrives here; gridder sets it from the slots' register stages
  parameter int POST_COVER = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 request,
  input  logic                                 held_write,
  input  logic [9:0]                           held_word,
  input  logic [17:0]                          held_wdata,
  output logic                                 core_ack,
  output logic [31:0]                          core_rdata,

  output logic                                 enable,
  output logic [7:0]                           config_valid,
  output logic [5:0]                           config_address,
  output logic [17:0]                          config_data,

  input  logic [7:0]                           stat_vis,
  input  logic [7:0]                           stat_post,
  input  logic [7:0][$clog2(LANES+1)-1:0]      stat_drop,
  input  logic [7:0][$clog2(2*LANES+1)-1:0]    stat_sat,

  input  logic                                 clear_done,
  input  logic                                 staging_empty,
  input  logic                                 drain_idle,
  input  logic [7:0]                           tile_idle
);

  localparam logic [31:0] ID_VALUE = 32'h4752_4431;
  localparam int          DROP_BITS = $clog2(LANES + 1);
  localparam int          SATURATED_BITS = $clog2(2 * LANES + 1);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    PERFORM,
    RESPOND,
    WAIT_RELEASE
  } phase_t;

  phase_t      phase;
  logic        request_sync;
  logic        access_write;
  logic [9:0]  access_word;
  logic [17:0] access_wdata;

  logic        hit_register;
  logic        hit_counter;
  logic        hit_coef_all;
  logic        hit_coef_tile;
  logic        coef_index_ok;
  logic        write_control;
  logic        clear_counts;

  logic        read_register;
  logic        read_counter;
  logic [31:0] register_value;
  logic [31:0] register_value_q;
  logic [31:0] counter_value;
  logic [31:0] status_word;
  logic        saturated_q;
  logic [7:0]  sat_any_q;

  logic [7:0]                     vis_q;
  logic [7:0]                     post_q;
  logic [7:0][DROP_BITS-1:0]      drop_q;
  logic [7:0][SATURATED_BITS-1:0] sat_q;
  logic [31:0]                    counter [8][4];

  logic        clear_done_q;
  logic        staging_empty_q;
  logic        drain_idle_q;
  logic [7:0]  tile_idle_q;
  logic [$clog2(POST_COVER+1)-1:0] post_cover_q;

  gridder_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= WAIT_REQUEST;
      core_ack <= 1'b0;
    end else begin
      case (phase)
        WAIT_REQUEST: begin
          if (request_sync) begin
            phase <= PERFORM;
          end
        end
        PERFORM: begin
          phase <= RESPOND;
        end
        RESPOND: begin
          phase    <= WAIT_RELEASE;
          core_ack <= 1'b1;
        end
        WAIT_RELEASE: begin
          if (!request_sync) begin
            phase    <= WAIT_REQUEST;
            core_ack <= 1'b0;
          end
        end
        default: begin
          phase <= WAIT_REQUEST;
        end
      endcase
    end
  end

  // the held fields are stable while the request is high
  always_ff @(posedge clk) begin
    if ((phase == WAIT_REQUEST) && request_sync) begin
      access_write <= held_write;
      access_word  <= held_word;
      access_wdata <= held_wdata;
    end
  end

  // decode
  assign hit_register  = access_word[9:2] == 8'd0;
  assign hit_counter   = access_word[9:5] == 5'b00010;
  assign hit_coef_all  = access_word[9:6] == 4'b0100;
  assign hit_coef_tile = access_word[9];
  assign coef_index_ok = access_word[2:0] <= 3'd4;
  assign write_control = (phase == PERFORM) && access_write && hit_register && (access_word[1:0] == 2'd1);
  assign clear_counts  = write_control && access_wdata[1];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= access_wdata[0];
    end
  end

  // configuration bus launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= '0;
    end else if ((phase == PERFORM) && access_write && coef_index_ok && hit_coef_all) begin
      config_valid <= 8'hff;
    end else if ((phase == PERFORM) && access_write && coef_index_ok && hit_coef_tile) begin
      config_valid <= 8'(1) << access_word[8:6];
    end else begin
      config_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PERFORM) begin
      config_address <= access_word[5:0];
      config_data    <= access_wdata[17:0];
    end
  end

  // status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done_q    <= 1'b0;
      staging_empty_q <= 1'b0;
      drain_idle_q    <= 1'b0;
      tile_idle_q     <= '0;
    end else begin
      clear_done_q    <= clear_done;
      staging_empty_q <= staging_empty;
      drain_idle_q    <= drain_idle;
      tile_idle_q     <= tile_idle;
    end
  end

  // A subgrid counts as queued from its post. The post reaches this block
  // by the slot's west stages, the drain queue by its east stages, and the
  // queue's state comes back by the status pipe, so drain_idle_q can fall
  // several cycles after the tile's idle has risen here. The cover holds
  // DRAIN_IDLE at 0 over that span.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_cover_q <= '0;
    end else if (|stat_post) begin
      post_cover_q <= ($bits(post_cover_q))'(POST_COVER);
    end else if (post_cover_q != '0) begin
      post_cover_q <= post_cover_q - 1'b1;
    end
  end

  assign status_word = {16'd0, tile_idle_q, 4'd0, saturated_q, drain_idle_q && (post_cover_q == '0),
                        staging_empty_q, clear_done_q};

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vis_q  <= '0;
      post_q <= '0;
      drop_q <= '0;
      sat_q  <= '0;
    end else begin
      vis_q  <= stat_vis;
      post_q <= stat_post;
      drop_q <= stat_drop;
      sat_q  <= stat_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counts) begin
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < 4; k++) begin
          counter[t][k] <= '0;
        end
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        counter[t][0] <= counter[t][0] + 32'(vis_q[t]);
        counter[t][1] <= counter[t][1] + 32'(post_q[t]);
        counter[t][2] <= counter[t][2] + 32'(drop_q[t]);
        counter[t][3] <= counter[t][3] + 32'(sat_q[t]);
      end
    end
  end

  // any saturation counted since the last clear. sat_any_q[t] is high
  // exactly when sat_q[t] is non-zero. It is registered from the counts'
  // inputs, so the OR loads none of the count registers, whose paths into
  // the counters are tight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_any_q <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        sat_any_q[t] <= |stat_sat[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counts) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= saturated_q | (|sat_any_q);
    end
  end

  // read, first stage at the edge that performs the access
  always_comb begin
    case (access_word[1:0])
      2'd0:    register_value = ID_VALUE;
      2'd1:    register_value = {31'd0, enable};
      2'd2:    register_value = status_word;
      default: register_value = 32'(LANES);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_register <= 1'b0;
      read_counter  <= 1'b0;
    end else if (phase == PERFORM) begin
      read_register <= !access_write && hit_register;
      read_counter  <= !access_write && hit_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PERFORM) begin
      register_value_q <= register_value;
      counter_value    <= counter[access_word[4:2]][access_word[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RESPOND) begin
      if (read_register) begin
        core_rdata <= register_value_q;
      end else if (read_counter) begin
        core_rdata <= counter_value;
      end else begin
        core_rdata <= '0;
      end
    end
  end

endmodule
