--- a/rtl/top/gridder_reg_core.sv
+++ b/rtl/top/gridder_reg_core.sv
@@ -58,6 +58,8 @@
   logic [31:0] register_value_q;
   logic [31:0] counter_value;
   logic [31:0] status_word;
+  logic        saturated_q;
+  logic [7:0]  sat_any_q;
 
   logic [7:0]                     vis_q;
   logic [7:0]                     post_q;
@@ -170,7 +172,7 @@
     end
   end
 
-  assign status_word = {16'd0, tile_idle_q, 5'd0, drain_idle_q, staging_empty_q, clear_done_q};
+  assign status_word = {16'd0, tile_idle_q, 4'd0, saturated_q, drain_idle_q, staging_empty_q, clear_done_q};
 
   // counters
   always_ff @(posedge clk) begin
@@ -204,6 +206,28 @@
     end
   end
 
+  // any saturation counted since the last clear. sat_any_q[t] is high
+  // exactly when sat_q[t] is non-zero. It is registered from the counts'
+  // inputs, so the OR loads none of the count registers, whose paths into
+  // the counters are tight.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sat_any_q <= '0;
+    end else begin
+      for (int t = 0; t < 8; t++) begin
+        sat_any_q[t] <= |stat_sat[t];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_counts) begin
+      saturated_q <= 1'b0;
+    end else begin
+      saturated_q <= saturated_q | (|sat_any_q);
+    end
+  end
+
   // read, first stage at the edge that performs the access
   always_comb begin
     case (access_word[1:0])
