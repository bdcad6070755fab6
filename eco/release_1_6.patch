diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -18,10 +18,10 @@
 //    values taken at its start (ITERATIONS at the handshake edge, IMAGE_INIT
 //    one clk edge later, when the update unit loads it), and the next frame
 //    takes the new ones.
-//  - A read of IMAGE, CPE or SLOPE at the edge at which the update unit stores
-//    it: each register is stored whole at one clk edge, so the read returns
-//    the old or the new value, never a mix. Two registers read one after the
-//    other may straddle an update.
+//  - A read of IMAGE, CPE or SLOPE while an update runs: the read data waits
+//    for the update's end and returns the new value, or the next frame's
+//    start values where that frame's handshake ends the update first. Two
+//    reads straddle an update only if it starts between them.
 //  - Writes to ID, BUSY, FRAMES, IMAGE, CPE, SLOPE or an unmapped address are
 //    answered OKAY and change nothing. Reads of an unmapped or unaligned
 //    address return 0.
@@ -58,6 +58,7 @@
 
   // Status from the clk domain
   input  logic                   busy,
+  input  logic                   update_running,
   input  logic                   frame_finished,
   input  logic                   frame_aborted,
   input  logic                   frame_restarted,
@@ -73,7 +74,7 @@
   // Version: major release in bits 15 to 12, minor release in bits 11 to 8.
   // Grade in bits 7 to 4: 0 for 1.0625 GHz, 1 for 1.125 GHz.
   localparam logic [3:0]  GRADE    = 4'd1;
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h15, GRADE, 2'd0, 2'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h16, GRADE, 2'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
@@ -228,9 +229,15 @@
     if (rst_axi) read_addr <= '0;
     else if (read_take) read_addr <= s_axi_araddr;
 
+  // A read of the update's registers waits while an update runs. The
+  // update can end well after the block is idle again, after an abort.
+  logic read_wait;
+
+  assign read_wait = update_running & (read_addr >= 12'h020) & (read_addr < 12'h0c0);
+
   always_ff @(posedge clk_axi)
     if (rst_axi) read_pending <= 1'b0;
-    else         read_pending <= read_take;
+    else         read_pending <= read_take | (read_pending & read_wait);
 
   // BUSY falls in the clk cycle of the end or abort pulse, and the sticky bit
   // rises up to three clk cycles later. BUSY reads 1 while the event is on
@@ -261,11 +268,11 @@
 
   always_ff @(posedge clk_axi)
     if (rst_axi)           s_axi_rdata <= '0;
-    else if (read_pending) s_axi_rdata <= read_value;
+    else if (read_pending & ~read_wait) s_axi_rdata <= read_value;
 
   always_ff @(posedge clk_axi)
     if (rst_axi)           s_axi_rvalid <= 1'b0;
-    else if (read_pending) s_axi_rvalid <= 1'b1;
+    else if (read_pending & ~read_wait) s_axi_rvalid <= 1'b1;
     else if (s_axi_rready) s_axi_rvalid <= 1'b0;
 
   assign s_axi_arready = read_ready;
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -44,11 +44,12 @@
 
   // Update unit
   output logic                     frame_start,
+  output logic                     update_hold,
   output logic                     update_start,
   output logic [1:0]               pass_base_user,
   output logic                     load_pass,
   output logic [1:0]               load_base_user,
-  input  logic                     update_done,
+  input  logic                     update_released,
 
   // Estimate stream
   output logic                     readout_start,
@@ -162,17 +163,17 @@
       sums_seen <= reader_go ? '0 : sums_seen | sums_arriving;
   end
 
-  // The update's done may come before the buffers are primed
-  logic update_finished;
+  // The update's release may come before the buffers are primed
+  logic update_over;
   logic start_pass;
 
   assign start_pass = reader_primed & ~reader_prime & ~reader_go & ~abort_q;
 
   always_ff @(posedge clk) begin
     if (rst)
-      update_finished <= 1'b0;
+      update_over <= 1'b0;
     else
-      update_finished <= (state == UPDATE) & (update_finished | update_done);
+      update_over <= (state == UPDATE) & (update_over | update_released);
   end
 
   // --------------------------------------------------------------------------
@@ -188,9 +189,9 @@
       PASS:    if (issue_last) state_next = DRAIN;
       DRAIN:   if (sums_ready) state_next = UPDATE;
       UPDATE:
-        if ((update_finished | update_done) & final_update)
+        if ((update_over | update_released) & final_update)
           state_next = READOUT;
-        else if ((update_finished | update_done) & start_pass)
+        else if ((update_over | update_released) & start_pass)
           state_next = PASS;
       READOUT: if (readout_done) state_next = IDLE;
       default: state_next = IDLE;
@@ -210,6 +211,7 @@
   logic update_begin;
 
   assign update_begin = (state == DRAIN) & sums_ready & ~abort_now;
+  assign update_hold  = update_begin;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -271,8 +273,8 @@
     end
   end
 
-  // Copies for the next pass: the first pass of a frame, or the pass after
-  // the one being updated
+  // Users of the next pass: the first pass of a frame, or the pass after the
+  // one being updated, which after the last pass is the frame's first
   always_ff @(posedge clk) begin
     if (rst)
       load_base_user <= '0;
diff -ru a/rtl/tone_estimator.sv b/rtl/tone_estimator.sv
--- a/rtl/tone_estimator.sv
+++ b/rtl/tone_estimator.sv
@@ -19,6 +19,9 @@
   // The inputs of the other configuration are left unread
   /* verilator lint_off UNUSEDSIGNAL */
 
+  // Sums final, one cycle before the update starts (lane estimator)
+  input  logic              hold,
+
   // Channel estimate at edge 12 (lane estimator)
   input  logic              h_valid,
   input  logic [31:0]       h,
@@ -380,28 +383,66 @@
     // Accumulators
     // ------------------------------------------------------------------------
 
-    logic [29:0] spread_sum_i;
-    logic [29:0] spread_sum_q;
+    // Two banks, each on a gate of its own. A pass accumulates into one while
+    // the other shows the pass before, whose sums the update unit reads
+    // until its removal and angles end, after the next pass has begun. The
+    // banks change over when the sums are final, one cycle before the update
+    // starts.
+    logic sum_bank;
 
-    assign spread_sum_i = corr_c[spread_tag[16]][59:30] + 30'($signed(spread_round_i));
-    assign spread_sum_q = corr_c[spread_tag[16]][29:0] + 30'($signed(spread_round_q));
+    always_ff @(posedge clk) begin
+      if (rst)
+        sum_bank <= 1'b0;
+      else if (hold)
+        sum_bank <= ~sum_bank;
+    end
+
+    for (genvar b = 0; b < 2; b++) begin : g_bank
+      logic             bank_on;
+      logic             bank_enable;
+      logic             bank_clk;
+      logic [3:0][59:0] sums_c;
+      logic [59:0]      sums_g;
+      logic [29:0]      sum_i;
+      logic [29:0]      sum_q;
+
+      assign bank_on     = sum_bank == 1'(b);
+      assign bank_enable = rst | (bank_on & (busy | clear | (drain != '0)));
+
+      clock_gate u_clock_gate (
+        .clk     (clk),
+        .en      (bank_enable),
+        .test_en (test_mode),
+        .gclk    (bank_clk)
+      );
+
+      assign sum_i = sums_c[spread_tag[16]][59:30] + 30'($signed(spread_round_i));
+      assign sum_q = sums_c[spread_tag[16]][29:0] + 30'($signed(spread_round_q));
+
+      always_ff @(posedge bank_clk) begin
+        if (rst || (clear && bank_on))
+          sums_c <= '0;
+        else if (spread_valid[16] && bank_on)
+          sums_c[spread_tag[16]] <= {sum_i, sum_q};
+      end
 
-    always_ff @(posedge gated_clk) begin
-      if (rst | clear)
-        corr_c <= '0;
-      else if (spread_valid[16])
-        corr_c[spread_tag[16]] <= {spread_sum_i, spread_sum_q};
-    end
+      always_ff @(posedge bank_clk) begin
+        if (rst || (clear && bank_on))
+          sums_g <= '0;
+        else if (neighbour_valid[1] && !neighbour_q[1] && bank_on)
+          sums_g[59:30] <= sums_g[59:30] + 30'($signed(neighbour_round));
+        else if (neighbour_valid[1] && neighbour_q[1] && bank_on)
+          sums_g[29:0] <= sums_g[29:0] + 30'($signed(neighbour_round));
+      end
 
-    always_ff @(posedge gated_clk) begin
-      if (rst | clear)
-        corr_g <= '0;
-      else if (neighbour_valid[1] && !neighbour_q[1])
-        corr_g[59:30] <= corr_g[59:30] + 30'($signed(neighbour_round));
-      else if (neighbour_valid[1] && neighbour_q[1])
-        corr_g[29:0] <= corr_g[29:0] + 30'($signed(neighbour_round));
+      // The bank's gate is open while a sum can reach it
+      assert property (@(posedge clk) disable iff (rst || !checks_on)
+        bank_on && (spread_valid[16] || neighbour_valid[1] || clear) |-> bank_enable);
     end
 
+    assign corr_c = sum_bank ? g_bank[0].sums_c : g_bank[1].sums_c;
+    assign corr_g = sum_bank ? g_bank[0].sums_g : g_bank[1].sums_g;
+
     always_ff @(posedge clk) begin
       if (rst)
         acc_valid <= 1'b0;
diff -ru a/rtl/update_unit.sv b/rtl/update_unit.sv
--- a/rtl/update_unit.sv
+++ b/rtl/update_unit.sv
@@ -28,7 +28,8 @@
   input  logic [LANES-1:0][59:0]       corr_g,
   input  logic [3:0][59:0]             corr_img,
   input  logic [3:0][29:0]             corr_pow,
-  output logic                         done,
+  output logic                         released,
+  output logic                         running,
 
   // Register copies
   input  logic                         load_pass,
@@ -232,8 +233,10 @@
 
   // Pair 4l + v takes user v out of lane l's four sums. The pairs of a pass
   // run one after the other in increasing order, PAIR_STEPS steps each. The
-  // first pair's codes, mean and reciprocal are made at the pass's go, and
-  // every pair makes those of the next pair while it runs.
+  // first pair's codes, mean and reciprocal are made from the pass's go, or
+  // from the end of the previous pass's update if that runs on into this
+  // pass, since its angles change the phases that the codes read. Every pair
+  // makes those of the next pair while it runs.
   localparam int         PAIRS         = 4 * LANES;
   localparam int         PAIR_W        = $clog2(PAIRS);
   localparam logic [5:0] PAIR_STEPS    = 6'd38;
@@ -266,6 +269,7 @@
   logic [PAIR_W-1:0] pair_now;
   logic [PAIR_W-1:0] pair_next;
   logic              has_next;
+  logic              prepare_wait;
   logic              prepare_go;
   logic              prologue;
   logic              program_run;
@@ -282,7 +286,7 @@
     end
   end
 
-  assign prepare_go  = prepare & (pass_pairs != '0) & ~frame_start;
+  assign prepare_go  = (prepare | prepare_wait) & ~busy & (pass_pairs != '0) & ~frame_start;
   assign in_program  = remove_start | program_run;
   assign has_next    = pending != '0;
   assign pair_next   = first_pair(pending);
@@ -294,6 +298,13 @@
   assign remove_active = prologue | in_program | division_busy;
 
   always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      prepare_wait <= 1'b0;
+    else
+      prepare_wait <= (prepare | prepare_wait) & busy;
+  end
+
+  always_ff @(posedge clk) begin
     if (rst || frame_start) begin
       pending     <= '0;
       pair_now    <= '0;
@@ -360,7 +371,7 @@
   assign code_to_sums    = prologue | (step < 6'd8);
   assign code_other      = code_pair[1:0];
   assign code_symbol     = code_index[2:1];
-  assign code_user       = pass_base_user + 2'(code_pair >> 2);
+  assign code_user       = (busy ? base_q : pass_base_user) + 2'(code_pair >> 2);
   assign code_phase_user = code_index[0] ? code_other : code_user;
 
   // Valid bits on clk, the rest on the gated clock
@@ -901,19 +912,34 @@
   end
 
   // ==========================================================================
-  // Register copies and done
+  // Register copies and release
   // ==========================================================================
 
-  // A load request waits while an update runs and is served in the cycle of
-  // done, so the copies always carry the finished state.
+  // An update holds what follows it, the next pass or the read-out, until it
+  // ends. Where the next pass would serve other users than the update's,
+  // whose phases it does not change, it holds only until the image
+  // coefficients are stored, and its removal and angles run on. After the
+  // last pass that next pass is the first of the frame's users. A load
+  // request waits while the update holds, so the copies always carry the
+  // state that the pass needs.
+  logic       holding;
+  logic       next_free;
   logic       load_pending;
   logic       copy_request;
   logic       copy_fire;
   logic [1:0] copy_base;
   logic [1:0] copy_user [LANES];
 
+  assign next_free    = finish | ((ratio_finish | ratios_stored) & (copy_base != base_q));
   assign copy_request = load_pass | load_pending;
-  assign copy_fire    = copy_request & (frame_start | ~(accept | (busy & ~finish)));
+  assign copy_fire    = copy_request & (frame_start | ~(accept | (busy & ~next_free)));
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      holding <= 1'b0;
+    else if (accept || next_free)
+      holding <= accept;
+  end
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -925,7 +951,7 @@
   always_ff @(posedge clk) begin
     if (rst)
       copy_base <= '0;
-    else if (load_pass)
+    else if (load_pass || accept)
       copy_base <= load_base_user;
   end
 
@@ -933,11 +959,11 @@
     if (rst) begin
       phase_load <= '0;
       beta_load  <= 1'b0;
-      done       <= 1'b0;
+      released   <= 1'b0;
     end else begin
       phase_load <= {LANES{copy_fire}};
       beta_load  <= copy_fire;
-      done       <= finish & ~frame_start;
+      released   <= holding & next_free & ~frame_start;
     end
   end
 
@@ -951,6 +977,7 @@
   end
 
   assign beta_value = beta_state;
+  assign running    = busy;
 
   // ==========================================================================
   // Checks
@@ -983,6 +1010,15 @@
   a_prepared : assert property (@(posedge clk) disable iff (rst || !checks_on)
     remove_start |-> !prologue && !division_busy);
 
+  // The sums that the update reads stay as they were at its start until it
+  // ends, also after the next pass's go
+  a_sums_kept : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    busy && !frame_start |-> $stable(corr_c) && $stable(corr_g));
+
+  // An update has ended before the next one starts
+  a_update_free : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    start && !frame_start |-> !busy);
+
   // Every update of a frame with other users removes them
   a_removal_taken : assert property (@(posedge clk) disable iff (rst || !checks_on)
     accept |-> removing == (frame_users != 3'd1));
diff -ru a/rtl/yushan_est.sv b/rtl/yushan_est.sv
--- a/rtl/yushan_est.sv
+++ b/rtl/yushan_est.sv
@@ -122,6 +122,7 @@
   logic                    resid_active;
   logic                    pass_start;
   logic                    frame_start;
+  logic                    update_hold;
   logic                    update_start;
   logic [1:0]              pass_base_user;
   logic                    load_pass;
@@ -196,7 +197,8 @@
   logic [3:0][29:0]        corr_pow;
 
   // Update unit
-  logic                    update_done;
+  logic                    update_released;
+  logic                    update_running;
   logic [L-1:0]            phase_load;
   logic [L-1:0][3:0][23:0] cpe_value;
   logic [L-1:0][23:0]      slope_value;
@@ -243,11 +245,12 @@
     .lane_acc_valid  (lane_acc_valid),
     .resid_acc_valid (resid_acc_valid),
     .frame_start     (frame_start),
+    .update_hold     (update_hold),
     .update_start    (update_start),
     .pass_base_user  (pass_base_user),
     .load_pass       (load_pass),
     .load_base_user  (load_base_user),
-    .update_done     (update_done),
+    .update_released (update_released),
     .readout_start   (readout_start),
     .readout_users   (readout_users),
     .readout_done    (readout_done)
@@ -423,6 +426,7 @@
       .rst         (rst),
       .test_mode   (test_mode),
       .clear       (pass_start),
+      .hold        (update_hold),
       .enable      (lane_active[lane]),
       .h_valid     (h_valid[lane]),
       .h           (h[lane]),
@@ -457,6 +461,7 @@
     .rst         (rst),
     .test_mode   (test_mode),
     .clear       (pass_start),
+    .hold        (1'b0),
     .enable      (resid_active),
     .h_valid     (1'b0),
     .h           ('0),
@@ -579,7 +584,8 @@
     .corr_g         (corr_g),
     .corr_img       (corr_img),
     .corr_pow       (corr_pow),
-    .done           (update_done),
+    .released       (update_released),
+    .running        (update_running),
     .load_pass      (load_pass),
     .load_base_user (load_base_user),
     .phase_load     (phase_load),
@@ -642,6 +648,7 @@
     .s_axi_rdata     (s_axi_rdata),
     .s_axi_rresp     (s_axi_rresp),
     .busy            (busy),
+    .update_running  (update_running),
     .frame_finished  (frame_done),
     .frame_aborted   (aborted),
     .frame_restarted (load_restart),
@@ -724,6 +731,11 @@
   a_write_address : assert property (@(posedge clk) disable iff (rst || !checks_on)
     addresses_match(word_we, word_addr, $past(s1_pair, 16)));
 
+  // The read-out starts before the last update's removal and angles end, and
+  // is far longer, so the final registers are set before frame_done
+  a_update_ended : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    readout_done |-> !u_update_unit.busy);
+
   // --------------------------------------------------------------------------
   // Clock gates after a pass or an abort
   // --------------------------------------------------------------------------
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv
+++ b/tb/yushan_est_tb.sv
@@ -17,6 +17,7 @@
   localparam int FINAL_WORDS     = 24;
   localparam int MAX_HANDSHAKES  = 256;
   localparam int ITERATION_BOUND = 7800;
+  localparam int PASS_CYCLES     = 7783;
   localparam int ABORT_CYCLES    = 64;
   localparam int SWEEP           = 24;
   localparam int UPDATE_LEAD     = 23;
@@ -657,6 +658,10 @@
         fail("write response changed before bready");
       if (pa_rvalid === 1'b1 && pa_rready !== 1'b1 && (o_rvalid !== 1'b1 || o_rdata !== pa_rdata || o_rresp !== pa_rresp))
         fail("read response changed before rready");
+
+      // read data moves only with a new response, also while one waits
+      if (o_rdata !== pa_rdata && !(o_rvalid === 1'b1 && pa_rvalid !== 1'b1))
+        fail("read data changed without a new read response");
     end
 
     if (i_arvalid === 1'b1 && o_arready === 1'b1 && o_rvalid === 1'b1 && i_rready !== 1'b1)
@@ -864,8 +869,8 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    // Release 1.5 of the 1.125 GHz grade
-    return {16'h5945, 8'h15, 4'd1, 2'd0, 2'(case_lanes)};
+    // Release 1.6 of the 1.125 GHz grade
+    return {16'h5945, 8'h16, 4'd1, 2'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
@@ -1298,6 +1303,46 @@
       fail("iteration figure not positive");
   endtask
 
+  // Pass time against the number of users
+  task automatic run_pass_time();
+    int hs_first;
+    int user_frame[3];
+    int spans[MAX_FRAMES];
+    int difference;
+    load_case("gaps");
+
+    // first frame of each user count with one iteration
+    for (int users = 1; users <= 3; users++) begin
+      user_frame[users - 1] = -1;
+      for (int k = case_frames - 1; k >= 0; k--)
+        if (case_users(k) == users && cfg_mem[k][135:128] == 8'd1)
+          user_frame[users - 1] = k;
+    end
+    if (case_lanes != 1 || user_frame[0] < 0 || user_frame[1] < 0 || user_frame[2] < 0) begin
+      fail("gaps case does not hold frames of 1, 2 and 3 users with one iteration for one lane");
+      return;
+    end
+
+    power_on_reset();
+    hs_first = handshakes;
+    run_frames(0, case_frames);
+    for (int k = 0; k < case_frames; k++) begin
+      spans[k] = first_est_cycle[hs_first + k] - load_end_cycle[hs_first + k];
+      $display("frame %0d: %0d users, %0d iterations, %0d cycles from the last sample beat to the first estimate",
+               k, case_users(k), cfg_mem[k][135:128], spans[k]);
+    end
+
+    // one more pass for each further user
+    for (int users = 2; users <= 3; users++) begin
+      difference = spans[user_frame[users - 1]] - spans[user_frame[0]];
+      $display("FIGURE pass_cycles_users%0d %0d", users, difference / (users - 1));
+      if (difference != PASS_CYCLES * (users - 1))
+        fail($sformatf("%0d users: %0d cycles to the first estimate against %0d with one user, %0d more, expected %0d (%0d per further user)",
+                       users, spans[user_frame[users - 1]], spans[user_frame[0]], difference,
+                       PASS_CYCLES * (users - 1), PASS_CYCLES));
+    end
+  endtask
+
   // Long est_ready stalls and sample gaps
   task automatic run_backpressure();
     est_mode = READY_STALLS;
@@ -2468,6 +2513,7 @@
       "reset_both":   cycle_limit = 30000;
       "short":        cycle_limit = 30000;
       "abort_points": cycle_limit = 400000;
+      "pass_time":    cycle_limit = 160000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2498,6 +2544,7 @@
       "reset_both":   run_reset_both();
       "short":        run_case_plain(case_name == "" ? "short" : case_name);
       "abort_points": run_abort_points();
+      "pass_time":    run_pass_time();
       default: ;
     endcase
 
