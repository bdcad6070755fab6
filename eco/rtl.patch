diff -ruN a/rtl/tone_estimator.sv b/rtl/tone_estimator.sv
--- a/rtl/tone_estimator.sv	2026-12-23 06:57:34.675925603 +0000
+++ b/rtl/tone_estimator.sv	2026-12-23 07:06:12.166688209 +0000
@@ -534,7 +534,11 @@
     logic take;
 
     assign take = res_valid & (pass_open ? pass_enable : enable);
-    assign busy = enable | (pass_open & pass_enable);
+
+    // The gate follows the pass's activity alone, because an aborted pass never
+    // brings the res_last that closes pass_open. The drain count covers the
+    // samples that reach edge 6 up to seven cycles after the activity ends.
+    assign busy = enable;
 
     always_ff @(posedge clk) begin
       if (rst) begin
diff -ruN a/rtl/user_lane.sv b/rtl/user_lane.sv
--- a/rtl/user_lane.sv	2026-12-23 06:57:34.675925603 +0000
+++ b/rtl/user_lane.sv	2026-12-23 07:06:12.165893481 +0000
@@ -44,8 +44,11 @@
   output logic [3:0][33:0]  pr
 );
 
-  // Cycles the datapath clock runs on after the lane goes idle
-  localparam logic [3:0] DRAIN_CYCLES = 4'd15;
+  // Cycles the datapath clock runs on after the lane goes idle. active_q falls
+  // at edge 2 of the last sample that the lane takes, and that sample's last
+  // gated register loads at edge 12, so the gate stays open for the ten cycles
+  // in between.
+  localparam logic [3:0] DRAIN_CYCLES = 4'd10;
 
   // --------------------------------------------------------------------------
   // Pass copies
diff -ruN a/rtl/yushan_est.sv b/rtl/yushan_est.sv
--- a/rtl/yushan_est.sv	2026-12-23 06:57:34.675925603 +0000
+++ b/rtl/yushan_est.sv	2026-12-23 07:32:47.659922317 +0000
@@ -655,8 +655,23 @@
 
   assign word_issue = s1_valid & (s1_antenna == 2'd3) & s1_tone & (s1_symbol == 2'd3);
 
+  // A lane takes a sample from the stage-1 bus only while its activity,
+  // registered once inside the lane, is high. The reader still issues for two
+  // cycles after an abort has ended that activity, so the lanes drop those
+  // samples and write no word that one of them completes. The residual
+  // estimator keeps its pass enable and still writes such a word. Nothing but
+  // the check reads lane_taking.
+  logic [L-1:0] lane_taking;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      lane_taking <= '0;
+    else
+      lane_taking <= lane_active;
+  end
+
   for (genvar user = 0; user < 4; user++) begin : g_word_due
-    assign word_due[user] = word_issue & pass_users[user % L] & (lane_user[user % L] == 2'(user));
+    assign word_due[user] = word_issue & pass_users[user % L] & lane_taking[user % L] & (lane_user[user % L] == 2'(user));
   end
 
   assign word_due[4]  = word_issue & first_pass;
@@ -694,15 +709,40 @@
     addresses_match(word_we, word_addr, $past(s1_pair, 16)));
 
   // --------------------------------------------------------------------------
+  // Clock gates after a pass or an abort
+  // --------------------------------------------------------------------------
+
+  // issue_last is high in the cycle that starts at the pass's last issue, and
+  // aborted in the first cycle after an abort, when the activity of the lanes
+  // and the residual estimator has fallen. A lane's gate enable must be low
+  // 12 cycles after issue_last, when the last sample has loaded its edge-12
+  // registers. The residual estimator's must be low once its 31 cycles of
+  // drain have run out.
+  localparam int LANE_DRAIN_ISSUE  = 12;
+  localparam int RESID_DRAIN_ISSUE = 32;
+  localparam int RESID_DRAIN_ABORT = 31;
+
+  for (genvar lane = 0; lane < L; lane++) begin : g_drain_check
+    a_lane_gate_drained : assert property (@(posedge clk) disable iff (rst || !checks_on)
+      $past(issue_last, LANE_DRAIN_ISSUE) |-> !g_lane[lane].u_user_lane.gate_enable);
+  end
+
+  a_resid_gate_drained : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    $past(issue_last, RESID_DRAIN_ISSUE) |-> !u_resid_estimator.gate_enable);
+
+  a_resid_gate_aborted : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    $past(aborted, RESID_DRAIN_ABORT) |-> !u_resid_estimator.gate_enable);
+
+  // --------------------------------------------------------------------------
   // Lane clock gates while idle
   // --------------------------------------------------------------------------
 
   // The block is idle while the sequencer's state is IDLE, which busy shows in
-  // the same cycle. A pass cut short by an abort still drains for 16 cycles
-  // after that state is entered (the lane's activity register and its 15 cycles
-  // of drain), so every lane's gate enable must be low from the 17th idle
-  // cycle on. Nothing but the check reads the count.
-  localparam int LANE_DRAIN_IDLE = 16;
+  // the same cycle. A pass cut short by an abort still drains for 11 cycles
+  // after that state is entered (the lane's activity register and its 10 cycles
+  // of drain), so every lane's gate enable must be low from the 12th idle cycle
+  // on. Nothing but the check reads the count.
+  localparam int LANE_DRAIN_IDLE = 11;
 
   logic [4:0] idle_cycles;
 
