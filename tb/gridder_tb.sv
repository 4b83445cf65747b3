module gridder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gridder_model_pkg::*;
  import gridder_tb_pkg::*;

  localparam int DISABLED = 0;
  localparam int UNSURE = 1;
  localparam int ENABLED = 2;

  localparam logic [31:0] STATUS_QUIET = 32'h0000_FF07;
  localparam int CLEAR_CYCLES = 64;
  localparam int FIFO_BEATS = 16;

  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic vis_tvalid;
  logic vis_tready;
  logic [63:0] vis_tdata;
  logic [2:0] vis_tdest;
  logic vis_tlast;
  logic drain_tvalid;
  logic drain_tready;
  logic [127:0] drain_tdata;
  logic [2:0] drain_tdest;
  logic drain_tlast;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  gridder dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .vis_tvalid   (vis_tvalid),
    .vis_tready   (vis_tready),
    .vis_tdata    (vis_tdata),
    .vis_tdest    (vis_tdest),
    .vis_tlast    (vis_tlast),
    .drain_tvalid (drain_tvalid),
    .drain_tready (drain_tready),
    .drain_tdata  (drain_tdata),
    .drain_tdest  (drain_tdest),
    .drain_tlast  (drain_tlast),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int core_period_ps;
  int reg_period_ps;
  int reg_phase_ps;
  int watchdog_us;
  int error_count;
  bit verbose;

  gridder_model model;
  logic [17:0] kernel_words [TAPS * COEFS];

  // bench state
  longint core_cycle;
  realtime core_edge_time;
  int reset_phase_ps [$];
  int sweep_acknowledged;
  int sweep_held;
  int sweep_with_request;
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_release_count;
  bit core_armed;
  bit reg_armed;
  int enable_state;
  bit control_write_pending;
  bit host_busy;
  bit host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] ack_expected;
  realtime ack_time;

  random_source rng;
  random_source ready_rng;
  stimulus stim;

  int vis_gap_count;
  longint vis_accepted;
  longint vis_accepted_tile [TILES];
  longint first_offer_cycle;

  int drain_beat;
  int drain_tile;
  subgrid_image drain_expected;
  int drain_mismatches;
  int drained_total;
  longint drain_done_cycle [TILES][$];
  longint last_drain_cycle;
  int drain_ready_percent;
  bit drain_hold_low;
  int drain_stall_cycles;
  int drain_pattern_phase;
  int drain_low_run;
  int burst_length;
  int burst_stall;
  bit burst_checked;
  int burst_count;
  bit drain_quiet;
  longint vis_ready_low_run;
  int watch_tile;
  int watch_index;
  int watch_beat;
  logic [127:0] watch_value;
  bit watch_seen;

  // messages
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %t (clk_core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    error_count++;
    $display("ERROR at %t (clk_core cycle %0d): %s", $realtime, core_cycle, message);
    $display("state: queued %0d, vis_tvalid %b, vis_tready %b, drain_tvalid %b, drain_tready %b, beat %0d",
             stim.queue.size(), vis_tvalid, vis_tready, drain_tvalid, drain_tready, drain_beat);
    $display("state: rst_core_n %b, rst_reg_n %b, reg_req %b, reg_ack %b, %0d accesses asked, %0d served",
             rst_core_n, rst_reg_n, reg_req, reg_ack, reg_asked, reg_served);
    for (int t = 0; t < TILES; t++)
      $display("state: tile %0d accepted %0d, open %0d, awaiting drain %0d", t, vis_accepted_tile[t],
               model.tiles[t].open_visibilities, model.tiles[t].finished.size());
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // clocks
  task automatic run_core_clock();
    int high_ps;
    int low_ps;
    high_ps = core_period_ps / 2;
    low_ps = core_period_ps - high_ps;
    forever begin
      #(low_ps * 1ps) clk_core = 1'b1;
      #(high_ps * 1ps) clk_core = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    int high_ps;
    int low_ps;
    high_ps = reg_period_ps / 2;
    low_ps = reg_period_ps - high_ps;
    #(reg_phase_ps * 1ps);
    forever begin
      clk_reg = 1'b1;
      #(high_ps * 1ps) clk_reg = 1'b0;
      #(low_ps * 1ps);
    end
  endtask

  // core domain port rules
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges + 1 == 3) core_reset_acted();
      if (core_armed && core_low_edges + 1 >= 3) begin
        if (vis_tready) fail("vis_tready high from the third clk_core edge of a core reset");
        if (drain_tvalid) fail("drain_tvalid high from the third clk_core edge of a core reset");
      end
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000000) core_high_edges <= core_high_edges + 1;
      if (core_armed && vis_tready && core_high_edges < CLEAR_CYCLES)
        fail($sformatf("vis_tready high %0d cycles after the core reset, before the bank clear", core_high_edges));
      if (core_armed && vis_tready && enable_state == DISABLED)
        fail("vis_tready high while CONTROL.ENABLE is 0");
    end
    if (vis_tready) vis_ready_low_run <= 0;
    else vis_ready_low_run <= vis_ready_low_run + 1;
  end

  always @(posedge rst_reg_n) reg_release_count++;

  function automatic void core_reset_acted();
    model.core_reset();
    drain_beat = 0;
    drain_expected = null;
    enable_state = control_write_pending ? UNSURE : DISABLED;
    core_armed = 1'b1;
  endfunction

  // register domain port rules
  logic reg_ack_q;
  logic reg_req_q;
  logic reg_write_q;
  logic [31:0] reg_rdata_q;
  logic rst_core_q;
  logic rst_reg_q;

  always @(posedge clk_reg) begin
    reg_ack_q <= reg_ack;
    reg_req_q <= reg_req;
    reg_write_q <= reg_write;
    reg_rdata_q <= reg_rdata;
    rst_core_q <= rst_core_n;
    rst_reg_q <= rst_reg_n;
    if (!rst_reg_n) begin
      reg_low_edges <= reg_low_edges + 1;
      if (reg_low_edges + 1 == 3) reg_armed <= 1'b1;
      if (reg_armed && reg_low_edges + 1 >= 3) begin
        if (reg_ack) fail("reg_ack high after the second clk_reg edge of a register reset");
        if (reg_rdata != 32'd0) fail("reg_rdata not 0 after the second clk_reg edge of a register reset");
      end
    end else begin
      reg_low_edges <= 0;
    end
  end

  // handshake rules
  property ack_rises_on_request;
    @(posedge clk_reg) disable iff (!reg_armed || !core_armed)
      reg_ack && !reg_ack_q |-> reg_req_q;
  endproperty

  property ack_rises_out_of_core_reset;
    @(posedge clk_reg) disable iff (!reg_armed || !core_armed)
      reg_ack && !reg_ack_q |-> rst_core_q;
  endproperty

  property ack_holds_until_request_falls;
    @(posedge clk_reg) disable iff (!reg_armed || !rst_reg_n)
      !reg_ack && reg_ack_q |-> !reg_req_q || !rst_reg_q;
  endproperty

  property read_data_holds;
    @(posedge clk_reg) disable iff (!reg_armed || !rst_reg_n)
      reg_ack && reg_ack_q && !reg_write_q |-> reg_rdata == reg_rdata_q;
  endproperty

  property drain_beat_holds;
    @(posedge clk_core) disable iff (!core_armed || !rst_core_n)
      drain_tvalid && !drain_tready |=> drain_tvalid && $stable(drain_tdata) && $stable(drain_tdest)
                                        && $stable(drain_tlast);
  endproperty

  property vis_beat_holds;
    @(posedge clk_core) disable iff (!core_armed)
      vis_tvalid && !vis_tready |=> vis_tvalid && $stable(vis_tdata) && $stable(vis_tdest) && $stable(vis_tlast);
  endproperty

  assert property (ack_rises_on_request)
    else fail("reg_ack rose while reg_req was low");
  assert property (ack_rises_out_of_core_reset)
    else fail("reg_ack rose while rst_core_n was low");
  assert property (ack_holds_until_request_falls)
    else fail("reg_ack fell while reg_req was high");
  assert property (read_data_holds)
    else fail("reg_rdata changed while reg_ack was high after a read");
  assert property (drain_beat_holds)
    else fail("drain beat changed or was withdrawn while drain_tready was low");
  assert property (vis_beat_holds)
    else fail("bench changed a visibility beat before it was accepted");

  // visibility source
  always @(posedge clk_core) begin
    if (vis_tvalid && vis_tready) begin
      accept_visibility(vis_tdata, vis_tdest, vis_tlast);
      void'(stim.queue.pop_front());
      vis_gap_count = 0;
    end
    if (vis_tvalid && !vis_tready) begin
      // held until accepted
    end else if (stim.queue.size() != 0) begin
      if (vis_gap_count < int'(stim.queue[0].gap)) begin
        vis_gap_count++;
        vis_tvalid <= 1'b0;
      end else begin
        vis_tvalid <= 1'b1;
        vis_tdata <= stim.queue[0].data;
        vis_tdest <= stim.queue[0].dest;
        vis_tlast <= stim.queue[0].last;
        if (first_offer_cycle < 0) first_offer_cycle = core_cycle;
      end
    end else begin
      vis_tvalid <= 1'b0;
    end
  end

  function automatic void accept_visibility(input logic [63:0] data, input logic [2:0] dest, input logic last);
    if (core_armed && (!rst_core_n && core_low_edges + 1 >= 3)) fail("visibility accepted in core reset");
    model.tiles[dest].grid(data, last);
    vis_accepted++;
    vis_accepted_tile[dest]++;
  endfunction

  // drain sink and scoreboard
  always @(posedge clk_core) begin
    if (drain_quiet && drain_tvalid) begin
      fail("drain_tvalid high while the staging buffer that holds every beat must still be open");
      drain_quiet = 1'b0;
    end
    if (drain_stall_cycles > 0) check_burst();
    if (drain_hold_low) begin
      drain_tready <= 1'b0;
    end else if (drain_stall_cycles > 0) begin
      drain_tready <= drain_pattern_phase >= drain_stall_cycles;
      drain_pattern_phase <= (drain_pattern_phase + 1) % (drain_stall_cycles + FIFO_BEATS);
    end else if (drain_ready_percent >= 100) begin
      drain_tready <= 1'b1;
    end else begin
      drain_tready <= ready_rng.chance(drain_ready_percent);
    end
    if (core_armed && rst_core_n && drain_tvalid && drain_tready) take_drain_beat();
  end

  // after a stall longer than the chain, the output FIFO holds the next 16 beats of the subgrid, which
  // then leave on 16 consecutive ready cycles
  function automatic void check_burst();
    if (!drain_tready) begin
      drain_low_run++;
      burst_length = 0;
      return;
    end
    if (burst_length == 0) begin
      burst_stall = drain_low_run;
      burst_checked = burst_stall >= drain_stall_cycles && drain_beat >= 1 && drain_beat <= BEATS - FIFO_BEATS;
      if (burst_checked) burst_count++;
    end
    if (burst_checked && burst_length < FIFO_BEATS && !drain_tvalid)
      fail($sformatf("drain_tvalid low in ready cycle %0d after a stall of %0d cycles, at beat %0d of tile %0d",
                     burst_length + 1, burst_stall, drain_beat + 1, drain_tile));
    burst_length++;
    drain_low_run = 0;
  endfunction

  function automatic void take_drain_beat();
    int row;
    int col;
    logic [127:0] expected;
    if (drain_beat == 0) begin
      drain_tile = int'(drain_tdest);
      drain_mismatches = 0;
      if (model.tiles[drain_tile].finished.size() == 0) begin
        fail($sformatf("drain started a subgrid of tile %0d, which has no finished subgrid", drain_tile));
        drain_expected = null;
      end else begin
        drain_expected = model.tiles[drain_tile].finished.pop_front();
      end
    end else if (int'(drain_tdest) != drain_tile) begin
      fail($sformatf("drain_tdest changed from %0d to %0d at beat %0d", drain_tile, drain_tdest, drain_beat + 1));
    end
    if (drain_tlast != (drain_beat == BEATS - 1))
      fail($sformatf("drain_tlast is %b on beat %0d of a subgrid of tile %0d", drain_tlast, drain_beat + 1,
                     drain_tile));
    if (drain_expected != null) begin
      if (drain_tile == watch_tile && drain_expected.index == watch_index && drain_beat == watch_beat) begin
        watch_value = drain_tdata;
        watch_seen = 1'b1;
      end
      expected = drain_expected.beat[drain_beat];
      if (drain_tdata != expected) begin
        drain_mismatches++;
        if (drain_mismatches <= 4) begin
          for (int half = 0; half < 2; half++) begin
            row = drain_beat / 8;
            col = 2 * (drain_beat % 8) + half;
            if (drain_tdata[64 * half +: 64] != expected[64 * half +: 64])
              fail($sformatf("tile %0d subgrid %0d cell (row %0d, column %0d): re %0d im %0d, model re %0d im %0d",
                             drain_tile, drain_expected.index, row, col,
                             $signed(drain_tdata[64 * half +: 32]), $signed(drain_tdata[64 * half + 32 +: 32]),
                             $signed(expected[64 * half +: 32]), $signed(expected[64 * half + 32 +: 32])));
          end
        end
      end
    end
    drain_beat++;
    if (drain_beat == BEATS) begin
      drain_beat = 0;
      drained_total++;
      last_drain_cycle = core_cycle;
      drain_done_cycle[drain_tile].push_back(core_cycle);
      if (drain_mismatches > 4)
        fail($sformatf("tile %0d subgrid %0d: %0d beats differ from the model", drain_tile,
                       drain_expected.index, drain_mismatches));
    end
  endfunction

  // register host, which drives and samples at the falling edge of clk_reg
  always @(posedge reg_ack) begin
    ack_time = $realtime;
    if (model != null && host_busy && reg_req === 1'b1) begin
      if (host_write) model.write(host_addr, host_wdata);
      else ack_expected = model.read(host_addr);
      if (host_write && host_addr[11:2] == ADDR_CONTROL[11:2]) begin
        control_write_pending = 1'b0;
        enable_state = host_wdata[0] ? ENABLED : DISABLED;
      end
    end
  end

  // one process serves every access, in the order asked
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int hold;
  } reg_request_t;

  reg_request_t reg_requests [$];
  event reg_asked_event;
  int reg_asked;
  int reg_served;
  logic [31:0] reg_result;
  logic [31:0] reg_result_expected;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [31:0] expected, input int hold);
    reg_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.hold = hold;
    ticket = reg_asked;
    reg_asked++;
    reg_requests.push_back(request);
    -> reg_asked_event;
    wait (reg_served > ticket);
    rdata = reg_result;
    expected = reg_result_expected;
  endtask

  task automatic serve_register_port();
    reg_request_t request;
    int waited;
    int releases;
    logic [31:0] junk;
    forever begin
      while (reg_requests.size() == 0) @(reg_asked_event);
      request = reg_requests.pop_front();
      @(negedge clk_reg);
      waited = 0;
      while (reg_ack) begin
        @(negedge clk_reg);
        waited++;
        if (waited > 100) fatal("reg_ack still high before a new access");
      end
      junk = rng.word();
      host_busy = 1'b1;
      host_write = request.write;
      host_addr = request.addr;
      host_wdata = request.wdata;
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.addr;
      reg_wdata = request.write ? request.wdata : junk;
      if (request.write && request.addr[11:2] == ADDR_CONTROL[11:2]) begin
        control_write_pending = 1'b1;
        enable_state = UNSURE;
      end
      forever begin
        waited = 0;
        // reg_ack is ignored while the register reset is held
        do begin
          @(negedge clk_reg);
          if (rst_core_n && rst_reg_n) waited++;
          if (waited > 100) fatal($sformatf("no reg_ack for the access to 0x%03h", request.addr));
        end while (!(reg_ack && rst_reg_n));
        reg_result = reg_rdata;
        reg_result_expected = ack_expected;
        if (verbose)
          $display("%t register %s 0x%03h data 0x%08h", $realtime, request.write ? "write" : "read", request.addr,
                   request.write ? request.wdata : reg_rdata);
        releases = reg_release_count;
        repeat (request.hold) @(negedge clk_reg);
        // a register reset that ends while the request is still high starts the access again
        if (reg_release_count == releases) break;
      end
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
        if (waited > 100) fatal("reg_ack did not fall after reg_req fell");
      end while (reg_ack);
      host_busy = 1'b0;
      reg_served++;
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [31:0] expected;
    reg_access(1'b1, addr, data, rdata, expected, 0);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic [31:0] expected;
    reg_access(1'b0, addr, 32'd0, data, expected, 0);
  endtask

  task automatic check_register(input logic [11:0] addr, input string name);
    logic [31:0] rdata;
    logic [31:0] expected;
    reg_access(1'b0, addr, 32'd0, rdata, expected, 0);
    if (rdata != expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, addr, rdata, expected));
  endtask

  task automatic check_counters();
    for (int t = 0; t < TILES; t++) begin
      check_register(vis_count_addr(t), $sformatf("VIS_COUNT[%0d]", t));
      check_register(subgrid_count_addr(t), $sformatf("SUBGRID_COUNT[%0d]", t));
      check_register(drop_count_addr(t), $sformatf("DROP_COUNT[%0d]", t));
      check_register(sat_count_addr(t), $sformatf("SAT_COUNT[%0d]", t));
    end
  endtask

  task automatic check_status(input logic [31:0] expected, input string when);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status != expected) fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    logic [31:0] status;
    for (int n = 0; n < reads; n++) begin
      read_register(ADDR_STATUS, status);
      if ((status & mask) == value) return;
    end
    fatal($sformatf("STATUS still 0x%08h after %0d reads, waiting for %s", status, reads, what));
  endtask

  task automatic wait_quiet();
    wait_status(32'hFFFF_FFFF, STATUS_QUIET, 200, "a quiet block");
  endtask

  task automatic set_enable(input bit enable);
    write_register(ADDR_CONTROL, {31'd0, enable});
  endtask

  // coefficients
  function automatic logic [31:0] coefficient_word(input int value);
    logic [31:0] junk;
    junk = rng.word();
    return {junk[13:0], 18'(value)};
  endfunction

  task automatic load_kernel_broadcast();
    for (int tap = 0; tap < TAPS; tap++)
      for (int index = 0; index < COEFS; index++)
        write_register(coef_all_addr(tap, index), coefficient_word(int'(signed'(kernel_words[tap * COEFS + index]))));
  endtask

  task automatic load_kernel_tile(input int tile);
    for (int tap = 0; tap < TAPS; tap++)
      for (int index = 0; index < COEFS; index++)
        write_register(coef_addr(tile, tap, index),
                       coefficient_word(int'(signed'(kernel_words[tap * COEFS + index]))));
  endtask

  // flat taps after a core reset, where every other coefficient is already 0
  task automatic load_flat_taps();
    for (int tap = 0; tap < TAPS; tap++)
      write_register(coef_all_addr(tap, 0), coefficient_word(8000 * (tap + 1)));
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (stim.queue.size() != 0 || vis_tvalid || model.pending_subgrids() || drain_beat != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fatal("timeout waiting for every finished subgrid to drain");
    end
  endtask

  task automatic run_and_check(input int limit);
    stim.close_open(model);
    stim.schedule(32, 0);
    wait_drained(limit);
    wait_quiet();
  endtask

  // throughput
  function automatic longint round_end(input int round);
    longint latest;
    latest = 0;
    for (int t = 0; t < TILES; t++) begin
      if (drain_done_cycle[t].size() <= round) return -1;
      if (drain_done_cycle[t][round] > latest) latest = drain_done_cycle[t][round];
    end
    return latest;
  endfunction

  function automatic real measured_rate(input int first, input int last, input int size);
    longint start;
    longint stop;
    start = round_end(first);
    stop = round_end(last);
    if (start < 0 || stop <= start) return 0.0;
    return real'((last - first) * TILES * size) / (real'(stop - start) * period_ns) * 1000.0;
  endfunction

  function automatic real formula_rate(input int size, input int run_length, input int turnaround);
    real tiles_term;
    real staging_term;
    real drain_term;
    real rate;
    tiles_term = 8.0 * LANES / 64.0;
    staging_term = 256.0 * LANES / (64.0 * run_length);
    drain_term = real'(size) / (128.0 + turnaround);
    rate = tiles_term;
    if (staging_term < rate) rate = staging_term;
    if (drain_term < rate) rate = drain_term;
    return rate * 1000.0 / period_ns;
  endfunction

  function automatic void clear_drain_record();
    for (int t = 0; t < TILES; t++) drain_done_cycle[t].delete();
  endfunction

  function automatic void report_window(input string name, input int first, input int last);
    $display("FIGURE %s_start_ns %0.1f", name, real'(round_end(first)) * period_ns);
    $display("FIGURE %s_end_ns %0.1f", name, real'(round_end(last)) * period_ns);
  endfunction

  task automatic check_rate(input string name, input real rate, input real low, input real high);
    $display("FIGURE %s %0.2f", name, rate);
    if (rate < low || rate > high)
      fail($sformatf("%s is %0.2f M visibilities/s, outside %0.2f to %0.2f", name, rate, low, high));
  endtask

  // resets
  task automatic pulse_resets(input bit core, input bit register, input int length_ps);
    reset_phase_ps.push_back(int'(($realtime - core_edge_time) * 1000.0));
    if (core) rst_core_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    #(length_ps * 1ps);
    if (core) rst_core_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
  endtask

  function automatic int minimum_reset_ps();
    return 3 * reg_period_ps;
  endfunction

  // after a core reset, the first access is a STATUS read started in the first clk_reg cycle
  task automatic check_bank_clear(input realtime release_time);
    logic [31:0] status;
    realtime clear_ns;
    clear_ns = CLEAR_CYCLES * period_ns;
    read_register(ADDR_STATUS, status);
    if (ack_time - release_time < clear_ns && status[0])
      fail($sformatf("CLEAR_DONE set in a read acknowledged %0.1f ns after the core reset, before the bank clear",
                     ack_time - release_time));
    wait_status(32'h0000_0001, 32'h0000_0001, 20, "CLEAR_DONE");
    check_status(STATUS_QUIET, "after the bank clear");
    check_register(ADDR_CONTROL, "CONTROL");
  endtask

  task automatic check_counters_zero();
    for (int t = 0; t < TILES; t++) begin
      check_register(vis_count_addr(t), $sformatf("VIS_COUNT[%0d]", t));
      check_register(sat_count_addr(t), $sformatf("SAT_COUNT[%0d]", t));
    end
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(minimum_reset_ps() * 1ps);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    check_register(ADDR_ID, "ID");
    wait_status(32'h0000_0001, 32'h0000_0001, 20, "CLEAR_DONE");
    check_status(STATUS_QUIET, "after power-up");
    check_register(ADDR_CONTROL, "CONTROL");
    check_register(ADDR_PARAMS, "PARAMS");
  endtask

  // runs
  task automatic test_workload();
    real rate;
    load_kernel_broadcast();
    set_enable(1'b1);
    clear_drain_record();
    stim.add_workload(4, 128, 16384);
    first_offer_cycle = -1;
    stim.schedule(32, 0);
    wait_drained(40000);
    rate = measured_rate(0, 3, 128);
    report_window("workload", 0, 3);
    check_rate("mvis_per_s", rate, 0.99 * formula_rate(128, 32, 16), 1.001 * formula_rate(128, 32, 0));
    $display("FIGURE cycles %0d", last_drain_cycle - first_offer_cycle);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_long_runs();
    real rate;
    int mid_runs [3] = '{4, 8, 16};
    load_kernel_broadcast();
    set_enable(1'b1);
    clear_drain_record();
    stim.add_workload(3, 128, 16384);
    first_offer_cycle = -1;
    stim.schedule(64, 0);
    wait_drained(60000);
    rate = measured_rate(0, 2, 128);
    check_rate("long_runs_mvis_per_s", rate, 0.95 * formula_rate(128, 64, 16), 1.11 * formula_rate(128, 64, 0));
    $display("FIGURE cycles %0d", last_drain_cycle - first_offer_cycle);
    wait_quiet();
    check_counters();

    // runs of 2, so that each buffer closes when a seventeenth run would start, in both buffers in turn
    clear_drain_record();
    stim.add_workload(3, 128, 16384);
    stim.schedule(2, 0);
    wait_drained(60000);
    rate = measured_rate(0, 2, 128);
    check_rate("short_runs_mvis_per_s", rate, 0.99 * formula_rate(128, 2, 16), 1.001 * formula_rate(128, 2, 0));
    wait_quiet();
    check_counters();

    // runs of 4, 8 and 16: full rate needs the writer to stop at most one run
    // before a close, and the idle timer to stand still while the writer
    // itself refuses beats
    foreach (mid_runs[k]) begin
      clear_drain_record();
      stim.add_workload(3, 128, 16384);
      stim.schedule(mid_runs[k], 0);
      wait_drained(60000);
      rate = measured_rate(0, 2, 128);
      check_rate($sformatf("runs_%0d_mvis_per_s", mid_runs[k]), rate, 0.99 * formula_rate(128, mid_runs[k], 16),
                 1.001 * formula_rate(128, mid_runs[k], 0));
      wait_quiet();
      check_counters();
    end
  endtask

  task automatic test_small_subgrids();
    real rate;
    load_kernel_broadcast();
    set_enable(1'b1);
    clear_drain_record();
    stim.add_workload(6, 16, 16384);
    first_offer_cycle = -1;
    stim.schedule(32, 0);
    wait_drained(40000);
    rate = measured_rate(1, 5, 16);
    check_rate("small_mvis_per_s", rate, 0.97 * formula_rate(16, 32, 16), 1.01 * formula_rate(16, 32, 0));
    $display("FIGURE cycles %0d", last_drain_cycle - first_offer_cycle);
    if (drained_total != 6 * TILES) fail($sformatf("%0d subgrids drained, expected %0d", drained_total, 6 * TILES));
    wait_quiet();
    check_counters();
  endtask

  // a moving VIS_COUNT never falls and never passes the visibilities accepted
  task automatic read_moving_counters();
    logic [31:0] value;
    longint previous [TILES];
    int tile;
    for (int t = 0; t < TILES; t++) previous[t] = 0;
    for (int n = 0; stim.queue.size() != 0; n++) begin
      tile = n % TILES;
      read_register(vis_count_addr(tile), value);
      if (longint'(value) < previous[tile] || longint'(value) > vis_accepted_tile[tile])
        fail($sformatf("VIS_COUNT[%0d] reads %0d after %0d, with %0d visibilities accepted", tile, value,
                       previous[tile], vis_accepted_tile[tile]));
      previous[tile] = longint'(value);
    end
  endtask

  // beats of one tile with idle gaps of 1 to 14 cycles never close the filling buffer, so nothing is
  // dispatched, retired or drained until the input has been idle for 16 cycles after the last beat
  task automatic check_open_buffer(input int tile, input int subgrids, input int size);
    vis_item_t item;
    logic [31:0] value;
    int reads;
    for (int k = 0; k < subgrids * size; k++) begin
      item.data = stim.track(tile, 16384);
      item.dest = 3'(tile);
      item.last = (k % size == size - 1);
      item.gap = 16'(1 + k % 14);
      stim.queue.push_back(item);
    end
    drain_quiet = 1'b1;
    reads = 0;
    while (stim.queue.size() != 0) begin
      read_register(vis_count_addr(tile), value);
      if (stim.queue.size() != 0) begin
        reads++;
        if (value != 0)
          fail($sformatf("VIS_COUNT[%0d] reads %0d while its beats, 1 to 14 idle cycles apart, fill one open buffer",
                         tile, value));
      end
    end
    drain_quiet = 1'b0;
    if (reads < 2) fail($sformatf("only %0d VIS_COUNT reads while the staging buffer was open", reads));
    wait_drained(20000);
    wait_quiet();
  endtask

  task automatic test_gaps();
    real rate;
    load_kernel_broadcast();
    set_enable(1'b1);

    // three subgrids of one tile back to back in one open buffer, each ended by its TLAST
    check_open_buffer(2, 3, 16);
    check_counters();

    clear_drain_record();
    stim.add_workload(4, 128, 16384);
    first_offer_cycle = -1;
    stim.schedule(32, 20);
    read_moving_counters();
    wait_drained(40000);
    rate = measured_rate(1, 3, 128);
    check_rate("gaps_mvis_per_s", rate, 0.98 * formula_rate(128, 32, 16), 1.001 * formula_rate(128, 32, 0));
    $display("FIGURE cycles %0d", last_drain_cycle - first_offer_cycle);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_forwarding();
    int sizes [4];
    sizes = '{81, 79, 81, 79};
    load_kernel_broadcast();
    set_enable(1'b1);
    for (int t = 0; t < TILES; t++) stim.add_forwarding_chain(t, sizes);
    stim.schedule(20, 0);
    wait_drained(40000);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_edges();
    load_kernel_broadcast();
    set_enable(1'b1);
    for (int t = 0; t < TILES; t++) stim.add_edge_set(t, 40);
    stim.schedule(20, 0);
    wait_drained(40000);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_saturation();
    // clamped flat weights of 65535 on every tap of every tile
    for (int tap = 0; tap < TAPS; tap++) write_register(coef_all_addr(tap, 0), coefficient_word(131071));
    // tile 6: tap 0 flat at 65535, tap 1 is f * f + f, the rest 0
    for (int tap = 1; tap < TAPS; tap++) write_register(coef_addr(6, tap, 0), coefficient_word(0));
    write_register(coef_addr(6, 0, 0), coefficient_word(65535));
    write_register(coef_addr(6, 1, 1), coefficient_word(1));
    write_register(coef_addr(6, 1, 2), coefficient_word(1));
    // tile 7: extreme coefficients, which reach the full intermediate width
    for (int tap = 0; tap < 2; tap++)
      for (int index = 0; index < COEFS; index++)
        write_register(coef_addr(7, tap, index), coefficient_word(((tap + index) % 2) ? 131071 : -131072));
    set_enable(1'b1);
    if (model.tiles[6].weight(1, 3072) != 1) fail("model: c2 = c1 = 1 at f = 0.75 does not give weight 1");

    // tile 6 subgrid 0 is one visibility at column 8, row 8 with fv = 0.75, so the cell of kernel row 1,
    // column 0 (row 6, column 5) gets 32767 * 1 * 65535 / 2^24 = 128
    stim.add(6, pack_visibility(32767, 0, 16'h8000, 16'h8C00), 1'b1);
    watch_tile = 6;
    watch_index = 0;
    watch_beat = 6 * 8 + 2;
    for (int k = 0; k < 260; k++) begin
      // one position, both signs
      stim.add(0, pack_visibility(32767, -32768, 16'h7800, 16'h7800), k == 259);
      stim.add(1, pack_visibility(-32768, 32767, 16'h3400, 16'h9C00), k == 259);
      // two positions that share one kernel row, updated 3 cycles apart
      stim.add(2, pack_visibility(32767, 32767, k[0] ? 16'h6000 : 16'h4000, k[0] ? 16'hA000 : 16'h3000),
               k == 259);
      stim.add(3, pack_visibility(-32768, -32768, k[0] ? 16'h5000 : 16'h4000, k[0] ? 16'hA000 : 16'h3000),
               k == 259);
      // a kernel that straddles the corner
      stim.add(4, pack_visibility(32767, -32768, 16'h0123, 16'hF456), k == 259);
      if (k < 64) begin
        stim.add(5, pack_visibility(rng.range(-32768, 32767), rng.range(-32768, 32767), rng.range(0, 65535),
                                    rng.range(0, 65535)), k == 63);
        stim.add(6, pack_visibility(32767, -32768, 16'h8000 | rng.range(0, 4095), 16'h8C00), k == 31 || k == 63);
        stim.add(7, pack_visibility(rng.range(-32768, 32767), rng.range(-32768, 32767), rng.range(0, 65535),
                                    rng.range(0, 65535)), k == 63);
      end
    end
    stim.schedule(32, 0);
    wait_drained(40000);
    if (!watch_seen) fail("the subgrid of the weight case did not drain");
    else if (watch_value[127:64] != {32'd0, 32'd128} || watch_value[63:0] != 64'd0)
      fail($sformatf("weight case: beat 51 is 0x%032h, expected re = 128 in cell (row 6, column 5) only",
                     watch_value));
    watch_tile = -1;
    wait_quiet();
    check_counters();
  endtask

  task automatic write_random_coefficients(input int tile, input int count, input bit wide);
    int tap;
    int index;
    int value;
    for (int n = 0; n < count; n++) begin
      tap = rng.range(0, TAPS - 1);
      index = rng.range(0, COEFS - 1);
      if (wide) value = rng.range(-131072, 131071);
      else value = int'(signed'(kernel_words[tap * COEFS + index])) + rng.range(-3000, 3000);
      if (tile < 0) write_register(coef_all_addr(tap, index), coefficient_word(value));
      else write_register(coef_addr(tile, tap, index), coefficient_word(value));
    end
  endtask

  task automatic check_register_map();
    logic [11:0] unlisted [10];
    logic [11:0] read_only [4];
    unlisted = '{12'h010, 12'h0FC, 12'h180, 12'h3FC, 12'h414, 12'h418, 12'h500, 12'h7FC, 12'h814, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PARAMS, 12'h134};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      check_register(unlisted[i], "an unlisted address");
    end
    foreach (read_only[i]) write_register(read_only[i], 32'h5A5A_5A5A);
    check_register(ADDR_ID, "ID after a write");
    check_register(ADDR_PARAMS, "PARAMS after a write");
    check_register(12'h134, "SUBGRID_COUNT[3] after a write");
    check_register(coef_all_addr(0, 0), "COEF_ALL[0][0]");
    check_register(coef_addr(5, 3, 2), "COEF[5][3][2]");
    check_register(12'h003, "ID at 0x003");
    write_register(12'h006, 32'h0000_0001);
    check_register(12'h005, "CONTROL at 0x005");
  endtask

  task automatic test_coefficients();
    logic [31:0] status;
    check_register_map();
    load_kernel_broadcast();
    set_enable(1'b1);
    stim.add_workload(1, 32, 20000);
    run_and_check(20000);
    check_counters();

    // counters clear, and CLEAR_COUNTS reads 0
    write_register(ADDR_CONTROL, 32'h0000_0003);
    check_register(ADDR_CONTROL, "CONTROL after CLEAR_COUNTS");
    check_counters();

    // per-tile writes, and the later of COEF_ALL and COEF to one register wins
    read_register(ADDR_STATUS, status);
    if (status[15:8] != 8'hFF) fail("TILE_IDLE not set before the coefficient writes");
    for (int t = 0; t < TILES; t++) write_random_coefficients(t, 4, t % 2);
    write_register(coef_addr(2, 3, 1), coefficient_word(-4000));
    write_register(coef_all_addr(3, 1), coefficient_word(2500));
    write_register(coef_all_addr(4, 2), coefficient_word(-1500));
    write_register(coef_addr(5, 4, 2), coefficient_word(7000));
    for (int k = 5; k < 8; k++) begin
      write_register(coef_all_addr(3, k), 32'h0003_FFFF);
      write_register(coef_addr(6, 2, k), 32'h0002_0000);
    end
    stim.add_workload(1, 32, 20000);
    run_and_check(20000);

    // broadcast reload of a wide random set, then one tile back to the kernel
    write_random_coefficients(-1, 40, 1'b1);
    load_kernel_tile(3);
    stim.add_workload(1, 24, 32767);
    run_and_check(20000);
    check_counters();
  endtask

  task automatic test_drain_stall();
    logic [31:0] status;
    load_kernel_broadcast();
    set_enable(1'b1);
    stim.add_workload(4, 40, 16384);
    stim.schedule(20, 0);
    wait (drained_total >= 1);
    drain_hold_low = 1'b1;
    repeat (6000) @(posedge clk_core);
    if (vis_ready_low_run < 1000) fail("vis_tready did not fall while drain_tready was held low");
    read_register(ADDR_STATUS, status);
    if (status[2]) fail("DRAIN_IDLE set while subgrids wait for drain_tready");
    if (status[1]) fail("STAGING_EMPTY set while the staging buffers are full");
    if (!drain_tvalid) fail("drain_tvalid low while a subgrid waits for drain_tready");
    drain_hold_low = 1'b0;
    drain_ready_percent = 40;
    wait_drained(60000);
    drain_ready_percent = 100;
    wait_quiet();
    check_counters();

    // stalls of 40 cycles between bursts of 16 ready cycles
    drain_pattern_phase = 0;
    drain_low_run = 0;
    drain_stall_cycles = 40;
    stim.add_workload(1, 16, 16384);
    run_and_check(20000);
    drain_stall_cycles = 0;
    $display("drain bursts: %0d checked after a stall", burst_count);
    if (burst_count < 6 * TILES) fail($sformatf("only %0d drain bursts met the stall condition", burst_count));
    check_counters();
  endtask

  // core reset falling k clk_reg cycles into an access
  task automatic core_reset_in_access(input bit write, input int cycles, input int offset_ps, input int hold);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit acked;
    realtime release_time;
    fork
      reg_access(write, ADDR_CONTROL, 32'h0000_0001, rdata, expected, hold);
      begin
        wait (reg_req === 1'b1);
        repeat (cycles) @(posedge clk_reg);
        #(offset_ps * 1ps);
        acked = reg_ack;
        pulse_resets(1'b1, 1'b0, minimum_reset_ps());
        release_time = $realtime;
      end
    join
    if (!write && rdata != expected)
      fail($sformatf("CONTROL read %0s the core reset %0d cycles in returns %0d, expected %0d",
                     acked ? "acknowledged before" : "held over", cycles, rdata, expected));
    if (acked) sweep_acknowledged++;
    else sweep_held++;
    wait_status(32'h0000_0001, 32'h0000_0001, 20, "CLEAR_DONE");
    check_register(ADDR_CONTROL, write ? "CONTROL after a write held over a core reset" : "CONTROL");

    // a short subgrid on one tile after each reset
    write_register(coef_all_addr(3, 0), coefficient_word(40000));
    write_register(coef_all_addr(4, 1), coefficient_word(-30000));
    set_enable(1'b1);
    stim.add_subgrids(cycles % TILES, 1, 6, 30000);
    run_and_check(4000);
  endtask

  task automatic core_reset_sweep();
    sweep_acknowledged = 0;
    sweep_held = 0;
    for (int cycles = 0; cycles < 12; cycles++) begin
      for (int write = 0; write < 2; write++) begin
        if (!write) set_enable(1'b1);
        core_reset_in_access(write[0], cycles, (cycles * 3700 + write * 1300) % reg_period_ps,
                             (cycles % 3 == 2) ? 6 : 0);
      end
    end
    $display("core reset sweep: %0d accesses acknowledged before the reset, %0d held over it", sweep_acknowledged,
             sweep_held);
    if (sweep_acknowledged == 0 || sweep_held == 0) fail("the core reset sweep missed one of its two cases");
  endtask

  // a reset in mid-traffic; then an access and a visibility in the first cycle after it ends
  task automatic reset_in_traffic(input bit core, input bit register, input int offset_ps);
    realtime release_time;
    stim.add_workload(2, 40, 16384);
    stim.schedule(20, 0);
    wait (drained_total > 0 && drain_beat > 40);
    repeat (rng.range(1, 200)) @(posedge clk_core);
    @(posedge clk_core);
    #(offset_ps * 1ps);
    if (core) stim.flush(vis_tvalid);
    pulse_resets(core, register, minimum_reset_ps());
    release_time = $realtime;
    if (core) begin
      stim.add(rng.range(0, TILES - 1), stim.track(0, 8192), 1'b0);
      stim.schedule(32, 0);
      check_bank_clear(release_time);
      check_counters_zero();
      load_flat_taps();
      set_enable(1'b1);
    end else begin
      check_register(ADDR_ID, "ID after the register reset");
      check_register(ADDR_CONTROL, "CONTROL after the register reset");
    end
    stim.add_workload(1, 16, 16384);
    run_and_check(40000);
    if (!core) check_counters();
  endtask

  task automatic test_reset_core();
    load_kernel_broadcast();
    set_enable(1'b1);

    // ENABLE cleared in mid-subgrid
    stim.add_workload(2, 40, 16384);
    stim.schedule(20, 0);
    repeat (600) @(posedge clk_core);
    set_enable(1'b0);
    repeat (3000) @(posedge clk_core);
    wait_status(32'h0000_FF06, 32'h0000_FF06, 40, "idle tiles and empty staging with ENABLE at 0");
    if (stim.queue.size() == 0) fail("every visibility was accepted before ENABLE was cleared");
    set_enable(1'b1);
    wait_drained(40000);
    wait_quiet();
    check_counters();

    core_reset_sweep();

    for (int n = 0; n < 3; n++) begin
      load_kernel_broadcast();
      set_enable(1'b1);
      reset_in_traffic(1'b1, 1'b0, 150 + 300 * n);
    end
    check_counters();
  endtask

  // register reset falling k clk_reg cycles into an access, with traffic running
  task automatic reg_reset_in_access(input int kind, input int cycles, input int offset_ps, input int hold);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [11:0] addr;
    bit write;
    case (kind)
      0: begin addr = ADDR_ID; write = 1'b0; end
      1: begin addr = ADDR_CONTROL; write = 1'b1; end
      2: begin addr = ADDR_PARAMS; write = 1'b0; end
      default: begin addr = 12'h01C; write = 1'b1; end
    endcase
    fork
      reg_access(write, addr, 32'h0000_0001, rdata, expected, hold);
      begin
        wait (reg_req === 1'b1);
        repeat (cycles) @(posedge clk_reg);
        #(offset_ps * 1ps);
        if (reg_req) sweep_with_request++;
        if (reg_ack) sweep_acknowledged++;
        pulse_resets(1'b0, 1'b1, minimum_reset_ps());
      end
    join
    if (!write && rdata != expected)
      fail($sformatf("read of 0x%03h across a register reset %0d cycles in returns 0x%08h, expected 0x%08h", addr,
                     cycles, rdata, expected));
    check_register(ADDR_ID, "ID after a register reset");
  endtask

  task automatic test_reset_reg();
    load_kernel_broadcast();
    set_enable(1'b1);
    stim.add_workload(3, 40, 16384);
    stim.schedule(20, 0);
    sweep_with_request = 0;
    sweep_acknowledged = 0;
    for (int cycles = 0; cycles < 12; cycles++)
      for (int kind = 0; kind < 4; kind += 2)
        reg_reset_in_access(kind + cycles % 2, cycles, (cycles * 2900 + kind * 1700) % reg_period_ps,
                            (cycles % 4 == 3) ? 5 : 0);
    $display("register reset sweep: 24 resets, %0d with reg_req high, %0d with reg_ack high", sweep_with_request,
             sweep_acknowledged);
    if (sweep_acknowledged == 0) fail("no register reset met a high reg_ack");
    wait_drained(60000);
    wait_quiet();
    check_register(ADDR_CONTROL, "CONTROL after the register resets");
    check_counters();
    reset_in_traffic(1'b0, 1'b1, 400);
  endtask

  task automatic test_reset_both();
    realtime release_time;
    check_counters();

    // coefficients reset to 0, so every subgrid drains as zeros
    set_enable(1'b1);
    stim.add_workload(1, 16, 32767);
    run_and_check(20000);

    load_flat_taps();
    reset_in_traffic(1'b1, 1'b1, 300);
    check_counters();

    // overlapping resets, each at the minimum length
    for (int order = 0; order < 2; order++) begin
      stim.add_workload(2, 40, 16384);
      stim.schedule(20, 0);
      wait (drained_total > 0 && drain_beat > 10);
      stim.flush(vis_tvalid);
      if (order == 0) rst_core_n = 1'b0;
      else rst_reg_n = 1'b0;
      #(reg_period_ps * 1ps);
      if (order == 0) rst_reg_n = 1'b0;
      else rst_core_n = 1'b0;
      #((minimum_reset_ps() - reg_period_ps) * 1ps);
      if (order == 0) rst_core_n = 1'b1;
      else rst_reg_n = 1'b1;
      #(reg_period_ps * 1ps);
      if (order == 0) rst_reg_n = 1'b1;
      else rst_core_n = 1'b1;
      release_time = $realtime;
      check_bank_clear(order == 0 ? release_time - reg_period_ps * 1ps : release_time);
      check_counters_zero();
      load_flat_taps();
      set_enable(1'b1);
      stim.add_workload(1, 16, 16384);
      run_and_check(40000);
      check_counters();
    end

    reset_in_traffic(1'b1, 1'b0, 700);
    reset_in_traffic(1'b0, 1'b1, 100);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    vis_tvalid = 1'b0;
    vis_tdata = '0;
    vis_tdest = '0;
    vis_tlast = 1'b0;
    drain_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    core_edge_time = 0;
    sweep_acknowledged = 0;
    sweep_held = 0;
    sweep_with_request = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_release_count = 0;
    core_armed = 1'b0;
    reg_armed = 1'b0;
    enable_state = DISABLED;
    control_write_pending = 1'b0;
    reg_ack_q = 1'b0;
    reg_req_q = 1'b0;
    reg_write_q = 1'b0;
    reg_rdata_q = '0;
    rst_core_q = 1'b0;
    rst_reg_q = 1'b0;
    vis_gap_count = 0;
    vis_accepted = 0;
    first_offer_cycle = -1;
    drain_beat = 0;
    drain_tile = 0;
    drain_expected = null;
    drain_mismatches = 0;
    drained_total = 0;
    last_drain_cycle = 0;
    drain_ready_percent = 100;
    drain_hold_low = 1'b0;
    drain_stall_cycles = 0;
    drain_pattern_phase = 0;
    drain_low_run = 0;
    burst_length = 0;
    burst_stall = 0;
    burst_checked = 1'b0;
    burst_count = 0;
    drain_quiet = 1'b0;
    vis_ready_low_run = 0;
    watch_tile = -1;
    watch_index = 0;
    watch_beat = 0;
    watch_value = '0;
    watch_seen = 1'b0;
    host_busy = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    ack_expected = '0;
    ack_time = 0;
    error_count = 0;
    for (int t = 0; t < TILES; t++) vis_accepted_tile[t] = 0;
    reg_asked = 0;
    reg_served = 0;
    reg_result = '0;
    reg_result_expected = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    begin
      longint unsigned start;
      start = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17);
      for (int i = 0; i < test_name.len(); i++) start = start * 31 + 64'(test_name[i]);
      rng = new(start);
      ready_rng = new(start ^ 64'h5851_F42D_4C95_7F2D);
    end
    stim = new(rng);
    core_period_ps = int'(period_ns * 1000.0);
    reg_period_ps = 10000 + rng.range(1, 9);
    reg_phase_ps = rng.range(0, 9999);
    watchdog_us = 150;

    model = new();
    $readmemh("tests/cases/kernel_coefficients.hex", kernel_words);
    if (kernel_words[TAPS * COEFS - 1] === 18'bx) fatal("tests/cases/kernel_coefficients.hex is missing or short");
    if (self_test() != 0) fatal("the model fails its hand-worked arithmetic cases");
    $display("gridder_tb: test %s, seed %0d, clk_core %0d ps, clk_reg %0d ps at phase %0d ps", test_name, seed,
             core_period_ps, reg_period_ps, reg_phase_ps);

    fork
      run_core_clock();
      run_reg_clock();
      serve_register_port();
      begin
        #(watchdog_us * 1us);
        fatal("watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "long_runs": test_long_runs();
      "small_subgrids": test_small_subgrids();
      "gaps": test_gaps();
      "forwarding": test_forwarding();
      "edges": test_edges();
      "saturation": test_saturation();
      "coefficients": test_coefficients();
      "drain_stall": test_drain_stall();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    $display("gridder_tb: %0d visibilities accepted, %0d subgrids drained, %0d clk_core cycles", vis_accepted,
             drained_total, core_cycle);
    if (reset_phase_ps.size() != 0) begin
      string phases;
      phases = "";
      foreach (reset_phase_ps[i]) phases = {phases, $sformatf(" %0d", reset_phase_ps[i])};
      $display("gridder_tb: %0d resets, falling at these ps after a clk_core edge:%s", reset_phase_ps.size(),
               phases);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
