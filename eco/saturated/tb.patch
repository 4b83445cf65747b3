--- a/tb/gridder_tb.sv
+++ b/tb/gridder_tb.sv
@@ -11,6 +11,7 @@
   localparam int ENABLED = 2;
 
   localparam logic [31:0] STATUS_QUIET = 32'h0000_FF07;
+  localparam logic [31:0] STATUS_SATURATED = 32'h0000_0008;
   localparam int CLEAR_CYCLES = 64;
   localparam int FIFO_BEATS = 16;
 
@@ -417,7 +418,7 @@
     ack_time = $realtime;
     if (model != null && host_busy && reg_req === 1'b1) begin
       if (host_write) model.write(host_addr, host_wdata);
-      else ack_expected = model.read(host_addr);
+      else ack_expected = model.read(host_addr) | saturated_status(host_addr);
       if (host_write && host_addr[11:2] == ADDR_CONTROL[11:2]) begin
         control_write_pending = 1'b0;
         enable_state = host_wdata[0] ? ENABLED : DISABLED;
@@ -425,6 +426,19 @@
     end
   end
 
+  function automatic longint model_saturations();
+    longint total;
+    total = 0;
+    foreach (model.tiles[t]) total += longint'(model.tiles[t].sat_count);
+    return total;
+  endfunction
+
+  // the model gives only SATURATED of STATUS, from its counters, which never wrap in a run
+  function automatic logic [31:0] saturated_status(input logic [11:0] addr);
+    if (addr[11:2] == ADDR_STATUS[11:2] && model_saturations() != 0) return STATUS_SATURATED;
+    return 32'd0;
+  endfunction
+
   // one process serves every access, in the order asked
   typedef struct {
     bit write;
@@ -455,6 +469,9 @@
     wait (reg_served > ticket);
     rdata = reg_result;
     expected = reg_result_expected;
+    // SATURATED can lag the model while updates are in flight, but never lead it
+    if (!write && addr[11:2] == ADDR_STATUS[11:2] && rdata[3] && !expected[3])
+      fail($sformatf("STATUS reads 0x%08h, SATURATED with no saturation since the last clear or core reset", rdata));
   endtask
 
   task automatic serve_register_port();
@@ -542,23 +559,29 @@
     end
   endtask
 
-  task automatic check_status(input logic [31:0] expected, input string when);
+  // SATURATED is the model's, the other bits those given
+  task automatic check_status(input logic [31:0] value, input string when);
     logic [31:0] status;
-    read_register(ADDR_STATUS, status);
+    logic [31:0] expected;
+    reg_access(1'b0, ADDR_STATUS, 32'd0, status, expected, 0);
+    expected = value & ~STATUS_SATURATED | expected;
     if (status != expected) fail($sformatf("STATUS reads 0x%08h %s, expected 0x%08h", status, when, expected));
   endtask
 
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
     logic [31:0] status;
+    logic [31:0] expected;
     for (int n = 0; n < reads; n++) begin
-      read_register(ADDR_STATUS, status);
-      if ((status & mask) == value) return;
+      reg_access(1'b0, ADDR_STATUS, 32'd0, status, expected, 0);
+      if ((status & mask) == ((value & ~STATUS_SATURATED | expected) & mask)) return;
     end
     fatal($sformatf("STATUS still 0x%08h after %0d reads, waiting for %s", status, reads, what));
   endtask
 
+  // SATURATED is compared once the other bits read quiet, when every update has been counted
   task automatic wait_quiet();
-    wait_status(32'hFFFF_FFFF, STATUS_QUIET, 200, "a quiet block");
+    wait_status(~STATUS_SATURATED, STATUS_QUIET, 200, "a quiet block");
+    check_status(STATUS_QUIET, "in a quiet block");
   endtask
 
   task automatic set_enable(input bit enable);
@@ -1224,6 +1247,200 @@
     reset_in_traffic(1'b0, 1'b1, 100);
   endtask
 
+  // every tap flat at 65535 after a reset, where every other coefficient is already 0
+  task automatic load_flat_maximum();
+    for (int tap = 0; tap < TAPS; tap++) write_register(coef_all_addr(tap, 0), coefficient_word(131071));
+  endtask
+
+  // full-scale visibilities at one place on one tile, which saturate every cell of the kernel from the 257th
+  // on under flat weights of 65535
+  function automatic void add_saturating(input int tile, input int count);
+    for (int k = 0; k < count; k++)
+      stim.add(tile, pack_visibility(32767, -32768, 16'h7800, 16'h7800), k == count - 1);
+  endfunction
+
+  // the first rising edge of clk_core after a time in ps
+  function automatic longint core_edge_after(input longint time_ps);
+    longint first_ps;
+    first_ps = core_period_ps - core_period_ps / 2;
+    return first_ps + ((time_ps - first_ps) / core_period_ps + 1) * core_period_ps;
+  endfunction
+
+  // A CLEAR_COUNTS write whose request is first sampled at clk_core edge E, and one saturation from a
+  // visibility accepted at edge E + offset. Both clocks are strictly periodic, so E is known before the
+  // request is driven. The model cannot order the two and takes the order from the counters, where the
+  // clear wins in the cycle of an event, so STATUS is then checked against the counters.
+  task automatic clear_against_saturation(input int tile, input int offset, output int counted);
+    longint now_ps;
+    longint request_ps;
+    longint sample_ps;
+    longint accept_ps;
+    logic [31:0] sat_value;
+    logic [31:0] vis_value;
+    vis_item_t item;
+    int lead;
+    @(negedge clk_reg);
+    now_ps = longint'($realtime * 1000.0);
+
+    // the port takes reg_req at the rising clk_reg edge after the falling edge that drives it
+    lead = 8;
+    request_ps = now_ps + lead * reg_period_ps + (reg_period_ps - reg_period_ps / 2);
+    // a clk_core edge at that instant would race with it, so the request waits one clk_reg period more
+    if (core_edge_after(request_ps) - request_ps == core_period_ps) begin
+      lead++;
+      request_ps += reg_period_ps;
+    end
+    sample_ps = core_edge_after(request_ps);
+    accept_ps = sample_ps + offset * core_period_ps;
+    if (accept_ps - core_period_ps - core_period_ps / 2 <= now_ps)
+      fatal($sformatf("offset %0d is earlier than the lead of the clear allows", offset));
+    item.data = pack_visibility(32767, 0, 16'h8000, 16'h8000);
+    item.dest = 3'(tile);
+    item.last = 1'b0;
+    item.gap = 16'd0;
+    fork
+      begin
+        repeat (lead - 1) @(negedge clk_reg);
+        write_register(ADDR_CONTROL, 32'h0000_0003);
+      end
+      begin
+        // offered at edge A - 1, accepted at edge A
+        #((accept_ps - core_period_ps - core_period_ps / 2 - now_ps) * 1ps);
+        stim.queue.push_back(item);
+      end
+    join
+
+    // the visibility retires well within 200 cycles
+    while (stim.queue.size() != 0 || vis_tvalid) @(posedge clk_core);
+    repeat (200) @(posedge clk_core);
+    read_register(sat_count_addr(tile), sat_value);
+    read_register(vis_count_addr(tile), vis_value);
+    if (sat_value > 1 || vis_value > 1)
+      fail($sformatf("SAT_COUNT[%0d] reads %0d and VIS_COUNT[%0d] %0d after a clear and one visibility", tile,
+                     sat_value, tile, vis_value));
+    model.tiles[tile].sat_count = sat_value;
+    model.tiles[tile].vis_count = vis_value;
+    counted = int'(sat_value);
+    wait_quiet();
+  endtask
+
+  // CLEAR_COUNTS swept across one saturation, after the saturation run, which leaves SATURATED set
+  task automatic saturated_clear_sweep();
+    localparam int TILE = 5;
+    int counted;
+    int counted_again;
+    int last_cleared;
+    int first_counted;
+    int offset;
+
+    // tap 0 flat at 65535 and the rest 0, so a full-scale visibility at column 8, row 8 adds 8388096 to cell
+    // (row 5, column 5) alone, which saturates once in each visibility from the 257th on. The saturation run
+    // leaves c0 of every tap at 131071, so taps 1 to 7 are cleared first.
+    for (int tap = 1; tap < TAPS; tap++) write_register(coef_addr(TILE, tap, 0), coefficient_word(0));
+    write_register(coef_addr(TILE, 0, 0), coefficient_word(65535));
+    set_enable(1'b1);
+    for (int k = 0; k < 256; k++) stim.add(TILE, pack_visibility(32767, 0, 16'h8000, 16'h8000), 1'b0);
+    stim.schedule(32, 0);
+    wait_drained(20000);
+    wait_quiet();
+    check_counters();
+
+    // steps of 8 clk_core cycles until the saturation comes after the clear, then single steps from the last
+    // offset at which the clear won, so the last of those has both in one cycle
+    offset = -80;
+    last_cleared = offset - 8;
+    do begin
+      clear_against_saturation(TILE, offset, counted);
+      if (!counted) begin
+        last_cleared = offset;
+        offset += 8;
+      end
+    end while (!counted && offset <= 40);
+    if (!counted) fatal("the saturation came before the clear at every offset up to 40");
+    if (last_cleared < -80) fatal("the saturation came after the clear already at offset -80");
+    first_counted = offset;
+    for (offset = last_cleared + 1; offset < first_counted; offset++) begin
+      clear_against_saturation(TILE, offset, counted);
+      if (counted) begin
+        first_counted = offset;
+        break;
+      end
+      last_cleared = offset;
+    end
+
+    // both offsets once more, where the staging buffer and the phase of clk_reg differ
+    clear_against_saturation(TILE, last_cleared, counted);
+    clear_against_saturation(TILE, first_counted, counted_again);
+    if (counted || !counted_again)
+      fail($sformatf("the order of the clear and the saturation changed at offset %0d or %0d", last_cleared,
+                     first_counted));
+    $display("clear and saturation in one clk_core cycle at offset %0d", last_cleared);
+
+    // the subgrid ends with the cell at the largest value
+    stim.add(TILE, pack_visibility(32767, 0, 16'h8000, 16'h8000), 1'b1);
+    run_and_check(20000);
+    check_counters();
+    write_register(ADDR_CONTROL, 32'h0000_0003);
+    check_status(STATUS_QUIET, "after CLEAR_COUNTS in a quiet block");
+  endtask
+
+  // SATURATED across each reset alone, after the run of both resets, which ends with a core reset and
+  // c0 alone loaded on each tap
+  task automatic saturated_across_resets();
+    realtime release_time;
+    logic [31:0] status;
+    logic [31:0] value;
+    int drained;
+    longint saturations;
+
+    // set in a quiet block by one tile
+    if (model_saturations() != 0) fail("the run of both resets saturated before its SATURATED checks");
+    load_flat_maximum();
+    set_enable(1'b1);
+    add_saturating(3, 260);
+    run_and_check(20000);
+    if (model_saturations() == 0) fail("the saturating subgrid saturated nothing in the model");
+    check_counters();
+
+    // a register reset alone in mid-traffic leaves it; subgrids of 40 visibilities at half scale saturate
+    // nothing, which would hide a clear
+    saturations = model_saturations();
+    stim.add_workload(2, 40, 16384);
+    stim.schedule(20, 0);
+    drained = drained_total;
+    wait (drained_total > drained && drain_beat > 40);
+    repeat (rng.range(1, 200)) @(posedge clk_core);
+    #(rng.range(1, core_period_ps - 1) * 1ps);
+    pulse_resets(1'b0, 1'b1, minimum_reset_ps());
+    read_register(ADDR_STATUS, status);
+    if (!status[3]) fail($sformatf("STATUS reads 0x%08h in the first access after a register reset alone", status));
+    run_and_check(40000);
+    if (model_saturations() != saturations) fail("the traffic around the register reset saturated");
+    check_counters();
+
+    // a core reset with saturating updates in flight clears it
+    for (int t = 0; t < TILES; t++) add_saturating(t, 360);
+    stim.schedule(32, 0);
+    value = 0;
+    for (int n = 0; n < 200 && value == 0; n++) read_register(sat_count_addr(0), value);
+    if (value == 0) fatal("SAT_COUNT[0] still 0 after 200 reads in saturating traffic");
+    repeat (rng.range(1, 100)) @(posedge clk_core);
+    #(rng.range(1, core_period_ps - 1) * 1ps);
+    stim.flush(vis_tvalid);
+    pulse_resets(1'b1, 1'b0, minimum_reset_ps());
+    release_time = $realtime;
+    check_bank_clear(release_time);
+    check_counters_zero();
+
+    // and it is set again by the saturations after the reset
+    load_flat_maximum();
+    set_enable(1'b1);
+    add_saturating(6, 260);
+    run_and_check(20000);
+    if (model_saturations() == 0) fail("the saturating subgrid after the core reset saturated nothing in the model");
+    check_counters();
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     clk_core = 1'b0;
@@ -1340,12 +1557,18 @@
       "gaps": test_gaps();
       "forwarding": test_forwarding();
       "edges": test_edges();
-      "saturation": test_saturation();
+      "saturation": begin
+        test_saturation();
+        saturated_clear_sweep();
+      end
       "coefficients": test_coefficients();
       "drain_stall": test_drain_stall();
       "reset_core": test_reset_core();
       "reset_reg": test_reset_reg();
-      "reset_both": test_reset_both();
+      "reset_both": begin
+        test_reset_both();
+        saturated_across_resets();
+      end
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
 
