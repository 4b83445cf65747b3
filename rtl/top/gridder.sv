module gridder #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         vis_tvalid,
  output logic         vis_tready,
  input  logic [63:0]  vis_tdata,
  input  logic [2:0]   vis_tdest,
  input  logic         vis_tlast,

  output logic         drain_tvalid,
  input  logic         drain_tready,
  output logic [127:0] drain_tdata,
  output logic [2:0]   drain_tdest,
  output logic         drain_tlast,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // register stages toward each slot, two bits a tile from tile 7 down
  localparam logic [15:0] WEST_TAPS = {2'd1, 2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd0, 2'd0};
  localparam logic [15:0] EAST_TAPS = {2'd1, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
  localparam logic [23:0] CHAIN_ORDER = {3'd4, 3'd3, 3'd2, 3'd7, 3'd1, 3'd6, 3'd0, 3'd5};
  localparam int          CROSS_STAGES = 2;

  // A post reaches the register block after the slot's west stages and the
  // drain queue after its east stages; the queue's pending register, the
  // status pipe and the register block's input register follow. The
  // register block keeps DRAIN_IDLE at 0 for the difference, counted from
  // the cycle after the post arrives there.
  function automatic int post_cover();
    int lead;
    lead = 0;
    for (int k = 0; k < 8; k++) begin
      if (int'(EAST_TAPS[2*k +: 2]) - int'(WEST_TAPS[2*k +: 2]) > lead) begin
        lead = int'(EAST_TAPS[2*k +: 2]) - int'(WEST_TAPS[2*k +: 2]);
      end
    end
    return lead + CROSS_STAGES + 1;
  endfunction
  localparam int POST_COVER = post_cover();

  // bank and status widths of the tile
  localparam int ADDRESS_BITS = $clog2(256 / LANES);
  localparam int DROP_BITS = $clog2(LANES + 1);
  localparam int SATURATED_BITS = $clog2(2 * LANES + 1);
  localparam int RETURN_BITS = DROP_BITS + SATURATED_BITS + 4;

  // resets
  logic       west_reset_n;
  logic [9:0] west_copy_n;
  logic       east_reset_n;
  logic [8:0] east_copy_n;
  logic       reg_reset_n;
  logic       reg_copy_n;
  logic       core_ready;

  // staging and dispatch
  logic                  staging_ready;
  logic                  staging_empty;
  logic [1:0]            buffer_closed;
  logic [1:0]            buffer_release;
  logic [1:0][4:0]       run_count;
  logic [1:0][15:0][7:0] run_end;
  logic [1:0][15:0][2:0] run_tile;
  logic [1:0][15:0]      run_last;
  logic                  staging_read_enable;
  logic                  staging_read_buffer;
  logic [7:0]            staging_read_address;
  logic [1:0]            staging_enable;
  logic [1:0]            staging_write;
  logic [1:0][7:0]       staging_address;
  logic [63:0]           staging_write_data;
  logic [1:0][63:0]      staging_read_data;
  logic [7:0]            dispatch_valid;
  logic                  dispatch_last;
  logic [63:0]           dispatch_data;
  logic [7:0]            tile_quiet;

  // register block
  logic        request;
  logic        held_write;
  logic [9:0]  held_word;
  logic [17:0] held_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        enable;
  logic [7:0]  config_valid;
  logic [5:0]  config_address;
  logic [17:0] config_data;

  // slots
  logic [7:0]            tile_reset_n;
  logic [7:0]            slot_dispatch_valid;
  logic [7:0][64:0]      slot_dispatch_payload;
  logic [7:0]            slot_config_valid;
  logic [7:0][23:0]      slot_config_payload;
  logic [7:0]            slot_command_valid;
  logic [7:0][10:0]      slot_command_payload;
  logic [7:0][3:0]       tile_scan_in;
  logic [7:0][3:0]       tile_scan_out;
  logic [7:0]                             tile_credit;
  logic [7:0][LANES-1:0]                  tile_read_enable;
  logic [7:0][LANES*ADDRESS_BITS-1:0]     tile_read_address;
  logic [7:0]                             tile_read_copy;
  logic [7:0][LANES*64-1:0]               tile_read_data;
  logic [7:0][LANES-1:0]                  tile_write_enable;
  logic [7:0][LANES*ADDRESS_BITS-1:0]     tile_write_address;
  logic [7:0]                             tile_write_copy;
  logic [7:0][LANES*64-1:0]               tile_write_data;
  logic [7:0]                             tile_post_valid;
  logic [7:0]                             tile_post_copy;
  logic [7:0]                             tile_free_valid;
  logic [7:0]                             tile_free_copy;
  logic [7:0]                             tile_stat_vis;
  logic [7:0][DROP_BITS-1:0]              tile_stat_drop;
  logic [7:0][SATURATED_BITS-1:0]         tile_stat_sat;
  logic [7:0]                             tile_idle;
  logic [7:0][RETURN_BITS-1:0]            returned;
  logic [7:0]                             credit_return;
  logic [7:0]                             returned_vis;
  logic [7:0]                             returned_post;
  logic [7:0][DROP_BITS-1:0]              returned_drop;
  logic [7:0][SATURATED_BITS-1:0]         returned_sat;
  logic [7:0]                             returned_idle;
  logic [7:0][1:0]                        posted;
  logic [7:0]                             queue_post_valid;
  logic [7:0]                             queue_post_copy;
  logic [7:0][127:0]                      slot_drain_data;
  logic [7:0]                             slot_drain_valid;

  // drain
  logic         entry_valid;
  logic [2:0]   entry_tile;
  logic         entry_copy;
  logic         entry_pop;
  logic         queue_empty;
  logic [7:0]   command_valid;
  logic         command_read;
  logic         command_free;
  logic         command_clear;
  logic         command_copy;
  logic [6:0]   command_address;
  logic         chain_valid;
  logic [127:0] chain_data;
  logic         push_valid;
  logic [127:0] push_data;
  logic [2:0]   push_dest;
  logic         push_last;
  logic         fifo_out_valid;
  logic         fifo_pop;
  logic         fifo_empty;
  logic         clear_done;
  logic         drain_busy;
  logic         drain_idle;
  logic         clear_done_west;
  logic         drain_idle_west;

  gridder_reset_sync #(
    .COPIES (10)
  ) u_reset_west (
    .clk          (clk_core),
    .reset_in_n   (rst_core_n),
    .reset_sync_n (west_reset_n),
    .reset_copy_n (west_copy_n)
  );

  gridder_reset_sync #(
    .COPIES (9)
  ) u_reset_east (
    .clk          (clk_core),
    .reset_in_n   (rst_core_n),
    .reset_sync_n (east_reset_n),
    .reset_copy_n (east_copy_n)
  );

  gridder_reset_sync #(
    .COPIES (1)
  ) u_reset_reg (
    .clk          (clk_reg),
    .reset_in_n   (rst_reg_n),
    .reset_sync_n (reg_reset_n),
    .reset_copy_n (reg_copy_n)
  );

  gridder_reset_async_sync u_reset_core_reg (
    .clk          (clk_reg),
    .reset_in_n   (rst_core_n),
    .reset_sync_n (core_ready)
  );

  assign tile_reset_n = west_copy_n[7:0];

  // port gates, each from the second stage of a synchronizer beside its port
  assign vis_tready   = staging_ready && west_reset_n;
  assign drain_tvalid = fifo_out_valid && east_reset_n;
  assign reg_ack      = port_ack && reg_reset_n;
  assign reg_rdata    = port_rdata & {32{reg_reset_n}};

  // staging
  gridder_staging_writer u_staging_writer (
    .clk             (clk_core),
    .rst_n           (west_copy_n[8]),
    .vis_tvalid      (vis_tvalid),
    .vis_tready      (vis_tready),
    .vis_tdata       (vis_tdata),
    .vis_tdest       (vis_tdest),
    .vis_tlast       (vis_tlast),
    .ready           (staging_ready),
    .enable          (enable),
    .clear_done      (clear_done_west),
    .staging_empty   (staging_empty),
    .closed          (buffer_closed),
    .release_buffer  (buffer_release),
    .run_count       (run_count),
    .run_end         (run_end),
    .run_tile        (run_tile),
    .run_last        (run_last),
    .read_enable     (staging_read_enable),
    .read_buffer     (staging_read_buffer),
    .read_address    (staging_read_address),
    .sram_enable     (staging_enable),
    .sram_write      (staging_write),
    .sram_address    (staging_address),
    .sram_write_data (staging_write_data)
  );

  gridder_staging_sram u_staging0 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .chip_enable  (staging_enable[0]),
    .write_enable (staging_write[0]),
    .address      (staging_address[0]),
    .write_data   (staging_write_data),
    .read_data    (staging_read_data[0])
  );

  gridder_staging_sram u_staging1 (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .chip_enable  (staging_enable[1]),
    .write_enable (staging_write[1]),
    .address      (staging_address[1]),
    .write_data   (staging_write_data),
    .read_data    (staging_read_data[1])
  );

  // dispatch
  gridder_dispatcher u_dispatcher (
    .clk            (clk_core),
    .rst_n          (west_copy_n[8]),
    .clear_done     (clear_done_west),
    .closed         (buffer_closed),
    .release_buffer (buffer_release),
    .run_count      (run_count),
    .run_end        (run_end),
    .run_tile       (run_tile),
    .run_last       (run_last),
    .read_enable    (staging_read_enable),
    .read_buffer    (staging_read_buffer),
    .read_address   (staging_read_address),
    .read_data      (staging_read_data),
    .credit_return  (credit_return),
    .tile_quiet     (tile_quiet),
    .dispatch_valid (dispatch_valid),
    .dispatch_last  (dispatch_last),
    .dispatch_data  (dispatch_data)
  );

  gridder_tap_bus #(
    .WIDTH   (65),
    .CONTROL (1),
    .TAPS    (WEST_TAPS)
  ) u_dispatch_bus (
    .clk         (clk_core),
    .rst_n       (west_copy_n[8]),
    .valid_in    (dispatch_valid),
    .payload_in  ({dispatch_last, dispatch_data}),
    .valid_out   (slot_dispatch_valid),
    .payload_out (slot_dispatch_payload)
  );

  // register port
  gridder_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_n      (reg_copy_n),
    .core_ready (core_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_word   (reg_addr[11:2]),
    .reg_wdata  (reg_wdata[17:0]),
    .ack        (port_ack),
    .rdata      (port_rdata),
    .request    (request),
    .held_write (held_write),
    .held_word  (held_word),
    .held_wdata (held_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  gridder_reg_core #(
    .LANES      (LANES),
    .POST_COVER (POST_COVER)
  ) u_reg_core (
    .clk            (clk_core),
    .rst_n          (west_copy_n[9]),
    .request        (request),
    .held_write     (held_write),
    .held_word      (held_word),
    .held_wdata     (held_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .enable         (enable),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .stat_vis       (returned_vis),
    .stat_post      (returned_post),
    .stat_drop      (returned_drop),
    .stat_sat       (returned_sat),
    .clear_done     (clear_done_west),
    .staging_empty  (staging_empty),
    .drain_idle     (drain_idle_west),
    .tile_idle      (returned_idle & tile_quiet)
  );

  gridder_tap_bus #(
    .WIDTH   (24),
    .CONTROL (0),
    .TAPS    (WEST_TAPS)
  ) u_config_bus (
    .clk         (clk_core),
    .rst_n       (west_copy_n[9]),
    .valid_in    (config_valid),
    .payload_in  ({config_address, config_data}),
    .valid_out   (slot_config_valid),
    .payload_out (slot_config_payload)
  );

  // slots
  // The tiles are hard macros and take no parameters, so the tile's own
  // LANES must equal the one here.
  gridder_tile u_tile0 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[0]),
    .scan_out     (tile_scan_out[0]),
    .disp_valid   (slot_dispatch_valid[0]),
    .disp_data    (slot_dispatch_payload[0][63:0]),
    .disp_last    (slot_dispatch_payload[0][64]),
    .disp_credit  (tile_credit[0]),
    .cfg_valid    (slot_config_valid[0]),
    .cfg_addr     (slot_config_payload[0][23:18]),
    .cfg_data     (slot_config_payload[0][17:0]),
    .bank_rd_en   (tile_read_enable[0]),
    .bank_rd_addr (tile_read_address[0]),
    .bank_rd_copy (tile_read_copy[0]),
    .bank_rd_data (tile_read_data[0]),
    .bank_wr_en   (tile_write_enable[0]),
    .bank_wr_addr (tile_write_address[0]),
    .bank_wr_copy (tile_write_copy[0]),
    .bank_wr_data (tile_write_data[0]),
    .post_valid   (tile_post_valid[0]),
    .post_copy    (tile_post_copy[0]),
    .free_valid   (tile_free_valid[0]),
    .free_copy    (tile_free_copy[0]),
    .stat_vis     (tile_stat_vis[0]),
    .stat_drop    (tile_stat_drop[0]),
    .stat_sat     (tile_stat_sat[0]),
    .idle         (tile_idle[0])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank0 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[0]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[0]),
    .tile_read_address  (tile_read_address[0]),
    .tile_read_copy     (tile_read_copy[0]),
    .tile_read_data     (tile_read_data[0]),
    .tile_write_enable  (tile_write_enable[0]),
    .tile_write_address (tile_write_address[0]),
    .tile_write_copy    (tile_write_copy[0]),
    .tile_write_data    (tile_write_data[0]),
    .command_valid      (slot_command_valid[0]),
    .command_read       (slot_command_payload[0][10]),
    .command_free       (slot_command_payload[0][9]),
    .command_clear      (slot_command_payload[0][8]),
    .command_copy       (slot_command_payload[0][7]),
    .command_address    (slot_command_payload[0][6:0]),
    .drain_data         (slot_drain_data[0]),
    .drain_valid        (slot_drain_valid[0]),
    .free_valid         (tile_free_valid[0]),
    .free_copy          (tile_free_copy[0])
  );

  gridder_tile u_tile1 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[1]),
    .scan_out     (tile_scan_out[1]),
    .disp_valid   (slot_dispatch_valid[1]),
    .disp_data    (slot_dispatch_payload[1][63:0]),
    .disp_last    (slot_dispatch_payload[1][64]),
    .disp_credit  (tile_credit[1]),
    .cfg_valid    (slot_config_valid[1]),
    .cfg_addr     (slot_config_payload[1][23:18]),
    .cfg_data     (slot_config_payload[1][17:0]),
    .bank_rd_en   (tile_read_enable[1]),
    .bank_rd_addr (tile_read_address[1]),
    .bank_rd_copy (tile_read_copy[1]),
    .bank_rd_data (tile_read_data[1]),
    .bank_wr_en   (tile_write_enable[1]),
    .bank_wr_addr (tile_write_address[1]),
    .bank_wr_copy (tile_write_copy[1]),
    .bank_wr_data (tile_write_data[1]),
    .post_valid   (tile_post_valid[1]),
    .post_copy    (tile_post_copy[1]),
    .free_valid   (tile_free_valid[1]),
    .free_copy    (tile_free_copy[1]),
    .stat_vis     (tile_stat_vis[1]),
    .stat_drop    (tile_stat_drop[1]),
    .stat_sat     (tile_stat_sat[1]),
    .idle         (tile_idle[1])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank1 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[1]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[1]),
    .tile_read_address  (tile_read_address[1]),
    .tile_read_copy     (tile_read_copy[1]),
    .tile_read_data     (tile_read_data[1]),
    .tile_write_enable  (tile_write_enable[1]),
    .tile_write_address (tile_write_address[1]),
    .tile_write_copy    (tile_write_copy[1]),
    .tile_write_data    (tile_write_data[1]),
    .command_valid      (slot_command_valid[1]),
    .command_read       (slot_command_payload[1][10]),
    .command_free       (slot_command_payload[1][9]),
    .command_clear      (slot_command_payload[1][8]),
    .command_copy       (slot_command_payload[1][7]),
    .command_address    (slot_command_payload[1][6:0]),
    .drain_data         (slot_drain_data[1]),
    .drain_valid        (slot_drain_valid[1]),
    .free_valid         (tile_free_valid[1]),
    .free_copy          (tile_free_copy[1])
  );

  gridder_tile u_tile2 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[2]),
    .scan_out     (tile_scan_out[2]),
    .disp_valid   (slot_dispatch_valid[2]),
    .disp_data    (slot_dispatch_payload[2][63:0]),
    .disp_last    (slot_dispatch_payload[2][64]),
    .disp_credit  (tile_credit[2]),
    .cfg_valid    (slot_config_valid[2]),
    .cfg_addr     (slot_config_payload[2][23:18]),
    .cfg_data     (slot_config_payload[2][17:0]),
    .bank_rd_en   (tile_read_enable[2]),
    .bank_rd_addr (tile_read_address[2]),
    .bank_rd_copy (tile_read_copy[2]),
    .bank_rd_data (tile_read_data[2]),
    .bank_wr_en   (tile_write_enable[2]),
    .bank_wr_addr (tile_write_address[2]),
    .bank_wr_copy (tile_write_copy[2]),
    .bank_wr_data (tile_write_data[2]),
    .post_valid   (tile_post_valid[2]),
    .post_copy    (tile_post_copy[2]),
    .free_valid   (tile_free_valid[2]),
    .free_copy    (tile_free_copy[2]),
    .stat_vis     (tile_stat_vis[2]),
    .stat_drop    (tile_stat_drop[2]),
    .stat_sat     (tile_stat_sat[2]),
    .idle         (tile_idle[2])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank2 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[2]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[2]),
    .tile_read_address  (tile_read_address[2]),
    .tile_read_copy     (tile_read_copy[2]),
    .tile_read_data     (tile_read_data[2]),
    .tile_write_enable  (tile_write_enable[2]),
    .tile_write_address (tile_write_address[2]),
    .tile_write_copy    (tile_write_copy[2]),
    .tile_write_data    (tile_write_data[2]),
    .command_valid      (slot_command_valid[2]),
    .command_read       (slot_command_payload[2][10]),
    .command_free       (slot_command_payload[2][9]),
    .command_clear      (slot_command_payload[2][8]),
    .command_copy       (slot_command_payload[2][7]),
    .command_address    (slot_command_payload[2][6:0]),
    .drain_data         (slot_drain_data[2]),
    .drain_valid        (slot_drain_valid[2]),
    .free_valid         (tile_free_valid[2]),
    .free_copy          (tile_free_copy[2])
  );

  gridder_tile u_tile3 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[3]),
    .scan_out     (tile_scan_out[3]),
    .disp_valid   (slot_dispatch_valid[3]),
    .disp_data    (slot_dispatch_payload[3][63:0]),
    .disp_last    (slot_dispatch_payload[3][64]),
    .disp_credit  (tile_credit[3]),
    .cfg_valid    (slot_config_valid[3]),
    .cfg_addr     (slot_config_payload[3][23:18]),
    .cfg_data     (slot_config_payload[3][17:0]),
    .bank_rd_en   (tile_read_enable[3]),
    .bank_rd_addr (tile_read_address[3]),
    .bank_rd_copy (tile_read_copy[3]),
    .bank_rd_data (tile_read_data[3]),
    .bank_wr_en   (tile_write_enable[3]),
    .bank_wr_addr (tile_write_address[3]),
    .bank_wr_copy (tile_write_copy[3]),
    .bank_wr_data (tile_write_data[3]),
    .post_valid   (tile_post_valid[3]),
    .post_copy    (tile_post_copy[3]),
    .free_valid   (tile_free_valid[3]),
    .free_copy    (tile_free_copy[3]),
    .stat_vis     (tile_stat_vis[3]),
    .stat_drop    (tile_stat_drop[3]),
    .stat_sat     (tile_stat_sat[3]),
    .idle         (tile_idle[3])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank3 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[3]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[3]),
    .tile_read_address  (tile_read_address[3]),
    .tile_read_copy     (tile_read_copy[3]),
    .tile_read_data     (tile_read_data[3]),
    .tile_write_enable  (tile_write_enable[3]),
    .tile_write_address (tile_write_address[3]),
    .tile_write_copy    (tile_write_copy[3]),
    .tile_write_data    (tile_write_data[3]),
    .command_valid      (slot_command_valid[3]),
    .command_read       (slot_command_payload[3][10]),
    .command_free       (slot_command_payload[3][9]),
    .command_clear      (slot_command_payload[3][8]),
    .command_copy       (slot_command_payload[3][7]),
    .command_address    (slot_command_payload[3][6:0]),
    .drain_data         (slot_drain_data[3]),
    .drain_valid        (slot_drain_valid[3]),
    .free_valid         (tile_free_valid[3]),
    .free_copy          (tile_free_copy[3])
  );

  gridder_tile u_tile4 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[4]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[4]),
    .scan_out     (tile_scan_out[4]),
    .disp_valid   (slot_dispatch_valid[4]),
    .disp_data    (slot_dispatch_payload[4][63:0]),
    .disp_last    (slot_dispatch_payload[4][64]),
    .disp_credit  (tile_credit[4]),
    .cfg_valid    (slot_config_valid[4]),
    .cfg_addr     (slot_config_payload[4][23:18]),
    .cfg_data     (slot_config_payload[4][17:0]),
    .bank_rd_en   (tile_read_enable[4]),
    .bank_rd_addr (tile_read_address[4]),
    .bank_rd_copy (tile_read_copy[4]),
    .bank_rd_data (tile_read_data[4]),
    .bank_wr_en   (tile_write_enable[4]),
    .bank_wr_addr (tile_write_address[4]),
    .bank_wr_copy (tile_write_copy[4]),
    .bank_wr_data (tile_write_data[4]),
    .post_valid   (tile_post_valid[4]),
    .post_copy    (tile_post_copy[4]),
    .free_valid   (tile_free_valid[4]),
    .free_copy    (tile_free_copy[4]),
    .stat_vis     (tile_stat_vis[4]),
    .stat_drop    (tile_stat_drop[4]),
    .stat_sat     (tile_stat_sat[4]),
    .idle         (tile_idle[4])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank4 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[4]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[4]),
    .tile_read_address  (tile_read_address[4]),
    .tile_read_copy     (tile_read_copy[4]),
    .tile_read_data     (tile_read_data[4]),
    .tile_write_enable  (tile_write_enable[4]),
    .tile_write_address (tile_write_address[4]),
    .tile_write_copy    (tile_write_copy[4]),
    .tile_write_data    (tile_write_data[4]),
    .command_valid      (slot_command_valid[4]),
    .command_read       (slot_command_payload[4][10]),
    .command_free       (slot_command_payload[4][9]),
    .command_clear      (slot_command_payload[4][8]),
    .command_copy       (slot_command_payload[4][7]),
    .command_address    (slot_command_payload[4][6:0]),
    .drain_data         (slot_drain_data[4]),
    .drain_valid        (slot_drain_valid[4]),
    .free_valid         (tile_free_valid[4]),
    .free_copy          (tile_free_copy[4])
  );

  gridder_tile u_tile5 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[5]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[5]),
    .scan_out     (tile_scan_out[5]),
    .disp_valid   (slot_dispatch_valid[5]),
    .disp_data    (slot_dispatch_payload[5][63:0]),
    .disp_last    (slot_dispatch_payload[5][64]),
    .disp_credit  (tile_credit[5]),
    .cfg_valid    (slot_config_valid[5]),
    .cfg_addr     (slot_config_payload[5][23:18]),
    .cfg_data     (slot_config_payload[5][17:0]),
    .bank_rd_en   (tile_read_enable[5]),
    .bank_rd_addr (tile_read_address[5]),
    .bank_rd_copy (tile_read_copy[5]),
    .bank_rd_data (tile_read_data[5]),
    .bank_wr_en   (tile_write_enable[5]),
    .bank_wr_addr (tile_write_address[5]),
    .bank_wr_copy (tile_write_copy[5]),
    .bank_wr_data (tile_write_data[5]),
    .post_valid   (tile_post_valid[5]),
    .post_copy    (tile_post_copy[5]),
    .free_valid   (tile_free_valid[5]),
    .free_copy    (tile_free_copy[5]),
    .stat_vis     (tile_stat_vis[5]),
    .stat_drop    (tile_stat_drop[5]),
    .stat_sat     (tile_stat_sat[5]),
    .idle         (tile_idle[5])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank5 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[5]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[5]),
    .tile_read_address  (tile_read_address[5]),
    .tile_read_copy     (tile_read_copy[5]),
    .tile_read_data     (tile_read_data[5]),
    .tile_write_enable  (tile_write_enable[5]),
    .tile_write_address (tile_write_address[5]),
    .tile_write_copy    (tile_write_copy[5]),
    .tile_write_data    (tile_write_data[5]),
    .command_valid      (slot_command_valid[5]),
    .command_read       (slot_command_payload[5][10]),
    .command_free       (slot_command_payload[5][9]),
    .command_clear      (slot_command_payload[5][8]),
    .command_copy       (slot_command_payload[5][7]),
    .command_address    (slot_command_payload[5][6:0]),
    .drain_data         (slot_drain_data[5]),
    .drain_valid        (slot_drain_valid[5]),
    .free_valid         (tile_free_valid[5]),
    .free_copy          (tile_free_copy[5])
  );

  gridder_tile u_tile6 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[6]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[6]),
    .scan_out     (tile_scan_out[6]),
    .disp_valid   (slot_dispatch_valid[6]),
    .disp_data    (slot_dispatch_payload[6][63:0]),
    .disp_last    (slot_dispatch_payload[6][64]),
    .disp_credit  (tile_credit[6]),
    .cfg_valid    (slot_config_valid[6]),
    .cfg_addr     (slot_config_payload[6][23:18]),
    .cfg_data     (slot_config_payload[6][17:0]),
    .bank_rd_en   (tile_read_enable[6]),
    .bank_rd_addr (tile_read_address[6]),
    .bank_rd_copy (tile_read_copy[6]),
    .bank_rd_data (tile_read_data[6]),
    .bank_wr_en   (tile_write_enable[6]),
    .bank_wr_addr (tile_write_address[6]),
    .bank_wr_copy (tile_write_copy[6]),
    .bank_wr_data (tile_write_data[6]),
    .post_valid   (tile_post_valid[6]),
    .post_copy    (tile_post_copy[6]),
    .free_valid   (tile_free_valid[6]),
    .free_copy    (tile_free_copy[6]),
    .stat_vis     (tile_stat_vis[6]),
    .stat_drop    (tile_stat_drop[6]),
    .stat_sat     (tile_stat_sat[6]),
    .idle         (tile_idle[6])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank6 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[6]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[6]),
    .tile_read_address  (tile_read_address[6]),
    .tile_read_copy     (tile_read_copy[6]),
    .tile_read_data     (tile_read_data[6]),
    .tile_write_enable  (tile_write_enable[6]),
    .tile_write_address (tile_write_address[6]),
    .tile_write_copy    (tile_write_copy[6]),
    .tile_write_data    (tile_write_data[6]),
    .command_valid      (slot_command_valid[6]),
    .command_read       (slot_command_payload[6][10]),
    .command_free       (slot_command_payload[6][9]),
    .command_clear      (slot_command_payload[6][8]),
    .command_copy       (slot_command_payload[6][7]),
    .command_address    (slot_command_payload[6][6:0]),
    .drain_data         (slot_drain_data[6]),
    .drain_valid        (slot_drain_valid[6]),
    .free_valid         (tile_free_valid[6]),
    .free_copy          (tile_free_copy[6])
  );

  gridder_tile u_tile7 (
    .clk_core     (clk_core),
    .rst_core_n   (tile_reset_n[7]),
    .scan_en      (scan_en),
    .scan_in      (tile_scan_in[7]),
    .scan_out     (tile_scan_out[7]),
    .disp_valid   (slot_dispatch_valid[7]),
    .disp_data    (slot_dispatch_payload[7][63:0]),
    .disp_last    (slot_dispatch_payload[7][64]),
    .disp_credit  (tile_credit[7]),
    .cfg_valid    (slot_config_valid[7]),
    .cfg_addr     (slot_config_payload[7][23:18]),
    .cfg_data     (slot_config_payload[7][17:0]),
    .bank_rd_en   (tile_read_enable[7]),
    .bank_rd_addr (tile_read_address[7]),
    .bank_rd_copy (tile_read_copy[7]),
    .bank_rd_data (tile_read_data[7]),
    .bank_wr_en   (tile_write_enable[7]),
    .bank_wr_addr (tile_write_address[7]),
    .bank_wr_copy (tile_write_copy[7]),
    .bank_wr_data (tile_write_data[7]),
    .post_valid   (tile_post_valid[7]),
    .post_copy    (tile_post_copy[7]),
    .free_valid   (tile_free_valid[7]),
    .free_copy    (tile_free_copy[7]),
    .stat_vis     (tile_stat_vis[7]),
    .stat_drop    (tile_stat_drop[7]),
    .stat_sat     (tile_stat_sat[7]),
    .idle         (tile_idle[7])
  );

  gridder_bank_switch #(
    .LANES (LANES)
  ) u_bank7 (
    .clk                (clk_core),
    .rst_n              (east_copy_n[7]),
    .scan_en            (scan_en),
    .tile_read_enable   (tile_read_enable[7]),
    .tile_read_address  (tile_read_address[7]),
    .tile_read_copy     (tile_read_copy[7]),
    .tile_read_data     (tile_read_data[7]),
    .tile_write_enable  (tile_write_enable[7]),
    .tile_write_address (tile_write_address[7]),
    .tile_write_copy    (tile_write_copy[7]),
    .tile_write_data    (tile_write_data[7]),
    .command_valid      (slot_command_valid[7]),
    .command_read       (slot_command_payload[7][10]),
    .command_free       (slot_command_payload[7][9]),
    .command_clear      (slot_command_payload[7][8]),
    .command_copy       (slot_command_payload[7][7]),
    .command_address    (slot_command_payload[7][6:0]),
    .drain_data         (slot_drain_data[7]),
    .drain_valid        (slot_drain_valid[7]),
    .free_valid         (tile_free_valid[7]),
    .free_copy          (tile_free_copy[7])
  );

  // scan chains are stitched after placement
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign tile_scan_in[k] = {tile_scan_out[k][2:0], scan_in[k]};
  end

  assign scan_out = '0;

  // return paths from the slots
  for (genvar k = 0; k < 8; k++) begin : g_return
    gridder_pipe #(
      .WIDTH  (RETURN_BITS),
      .STAGES (int'(WEST_TAPS[2*k +: 2]))
    ) u_west (
      .clk      (clk_core),
      .rst_n    (west_copy_n[9]),
      .data_in  ({tile_idle[k], tile_post_valid[k], tile_stat_sat[k], tile_stat_drop[k], tile_stat_vis[k], tile_credit[k]}),
      .data_out (returned[k])
    );

    gridder_pipe #(
      .WIDTH  (2),
      .STAGES (int'(EAST_TAPS[2*k +: 2]))
    ) u_east (
      .clk      (clk_core),
      .rst_n    (east_copy_n[8]),
      .data_in  ({tile_post_copy[k], tile_post_valid[k]}),
      .data_out (posted[k])
    );

    assign {returned_idle[k], returned_post[k], returned_sat[k], returned_drop[k], returned_vis[k], credit_return[k]} = returned[k];

    assign queue_post_valid[k] = posted[k][0];
    assign queue_post_copy[k]  = posted[k][1];
  end

  // drain
  gridder_drain_queue u_drain_queue (
    .clk         (clk_core),
    .rst_n       (east_copy_n[8]),
    .post_valid  (queue_post_valid),
    .post_copy   (queue_post_copy),
    .pop         (entry_pop),
    .entry_valid (entry_valid),
    .entry_tile  (entry_tile),
    .entry_copy  (entry_copy),
    .empty       (queue_empty)
  );

  gridder_drain_unit #(
    .LANES (LANES)
  ) u_drain_unit (
    .clk             (clk_core),
    .rst_n           (east_copy_n[8]),
    .entry_valid     (entry_valid),
    .entry_tile      (entry_tile),
    .entry_copy      (entry_copy),
    .entry_pop       (entry_pop),
    .command_valid   (command_valid),
    .command_read    (command_read),
    .command_free    (command_free),
    .command_clear   (command_clear),
    .command_copy    (command_copy),
    .command_address (command_address),
    .chain_valid     (chain_valid),
    .chain_data      (chain_data),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_dest       (push_dest),
    .push_last       (push_last),
    .fifo_pop        (fifo_pop),
    .clear_done      (clear_done),
    .busy            (drain_busy)
  );

  gridder_tap_bus #(
    .WIDTH   (11),
    .CONTROL (4),
    .TAPS    (EAST_TAPS)
  ) u_command_bus (
    .clk         (clk_core),
    .rst_n       (east_copy_n[8]),
    .valid_in    (command_valid),
    .payload_in  ({command_read, command_free, command_clear, command_copy, command_address}),
    .valid_out   (slot_command_valid),
    .payload_out (slot_command_payload)
  );

  gridder_drain_chain #(
    .ORDER (CHAIN_ORDER)
  ) u_drain_chain (
    .clk         (clk_core),
    .rst_n       (east_copy_n[8]),
    .slot_data   (slot_drain_data),
    .slot_valid  (slot_drain_valid),
    .chain_data  (chain_data),
    .chain_valid (chain_valid)
  );

  gridder_output_fifo u_output_fifo (
    .clk        (clk_core),
    .rst_n      (east_copy_n[8]),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_dest  (push_dest),
    .push_last  (push_last),
    .out_valid  (fifo_out_valid),
    .out_data   (drain_tdata),
    .out_dest   (drain_tdest),
    .out_last   (drain_tlast),
    .port_valid (drain_tvalid),
    .port_ready (drain_tready),
    .pop        (fifo_pop),
    .empty      (fifo_empty)
  );

  // status toward the register block
  assign drain_idle = queue_empty && !drain_busy && fifo_empty;

  gridder_pipe #(
    .WIDTH  (2),
    .STAGES (CROSS_STAGES)
  ) u_status_pipe (
    .clk      (clk_core),
    .rst_n    (west_copy_n[9]),
    .data_in  ({drain_idle, clear_done}),
    .data_out ({drain_idle_west, clear_done_west})
  );

endmodule
