diff -ruN a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv	2026-12-23 06:57:34.678657968 +0000
+++ b/tb/yushan_est_tb.sv	2026-12-23 08:14:57.978460152 +0000
@@ -22,6 +22,13 @@
   localparam int UPDATE_LEAD     = 23;
   localparam int UPDATE_WINDOW   = 32;
   localparam int GAP_FRAMES      = 6;
+  localparam int PASS_SAMPLES    = 7744;
+  localparam int PIPELINE_EDGES  = 18;
+  localparam int UPDATE_FIRST    = 21;
+  localparam int UPDATE_LAST     = 38;
+  localparam int READOUT_LEAD    = 44;
+  localparam int POINT_FRAME     = 2;
+  localparam int ABORT_POINTS    = 9;
 
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_CONTROL    = 12'h004;
@@ -38,6 +45,7 @@
 
 
   typedef enum int {IDLE, LOAD, ITER, READOUT, ABORTING} frame_state_t;
+  typedef enum int {AT_LOADING, AT_FILLING, AT_FULL, AT_DRAIN, AT_UPDATE, AT_READOUT, AT_OTHER} abort_phase_t;
 
   // --------------------------------------------------------------------------
   // Ports
@@ -1525,6 +1533,298 @@
         end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Aborts at planned points
+  // --------------------------------------------------------------------------
+
+  // Each point aborts gaps frame 2 (three users, one iteration), and a whole
+  // frame of another case frame follows. Points in the iterations are placed
+  // by the pass schedule that the first two frames show at the ports, and
+  // cycles within a pass count from its last issue as in the update table of
+  // the specification. At one point frame_valid is held through the abort,
+  // so the next frame is taken while the update that the abort found still
+  // runs.
+  abort_phase_t point_phase   [ABORT_POINTS] = '{AT_READOUT, AT_LOADING, AT_FILLING, AT_FULL, AT_FULL,
+                                                 AT_DRAIN, AT_UPDATE, AT_UPDATE, AT_FULL};
+  int           point_pass_at [ABORT_POINTS] = '{0, 0, 0, 0, 0, 0, 1, 0, 2};
+  int           point_cycle   [ABORT_POINTS] = '{0, 0, PIPELINE_EDGES / 2 - PASS_SAMPLES, -PASS_SAMPLES / 2, 0,
+                                                 PIPELINE_EDGES / 2, (UPDATE_FIRST + UPDATE_LAST) / 2,
+                                                 (UPDATE_FIRST + UPDATE_LAST) / 2, -PASS_SAMPLES / 2};
+  int           point_next    [ABORT_POINTS] = '{0, 1, 3, 0, 3, 1, 3, 1, 0};
+  bit           point_at_once [ABORT_POINTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
+  int           point_passes;
+  int           first_issue;
+  int           pass_cycles;
+
+  // With more lanes there are fewer passes, so a point moves to the last one
+  function automatic int point_pass(input int point);
+    if (point_phase[point] == AT_UPDATE && point_pass_at[point] > point_passes - 2)
+      return point_passes - 2;
+    if (point_pass_at[point] > point_passes - 1)
+      return point_passes - 1;
+    return point_pass_at[point];
+  endfunction
+
+  function automatic string phase_text(input abort_phase_t phase, input int pass);
+    case (phase)
+      AT_LOADING: return "loading";
+      AT_FILLING: return $sformatf("pass %0d, pipeline filling", pass);
+      AT_FULL:    return $sformatf("pass %0d, pipeline full", pass);
+      AT_DRAIN:   return $sformatf("drain after pass %0d", pass);
+      AT_UPDATE:  return $sformatf("update after pass %0d", pass);
+      AT_READOUT: return "read-out";
+      default:    return "no planned phase";
+    endcase
+  endfunction
+
+  // Phase of an abort from the ports at its edge and the measured schedule
+  function automatic abort_phase_t phase_at(input int hs, input int at, input logic ready_seen,
+                                            input logic valid_seen, output int pass,
+                                            output int from_last);
+    int since;
+    pass      = -1;
+    from_last = 0;
+    if (ready_seen === 1'b1)
+      return AT_LOADING;
+    if (valid_seen === 1'b1)
+      return AT_READOUT;
+    if (load_end_cycle[hs] < 0 || pass_cycles <= 0)
+      return AT_OTHER;
+    since = at - load_end_cycle[hs] - first_issue;
+    if (since < 0 || since >= point_passes * pass_cycles)
+      return AT_OTHER;
+    pass      = since / pass_cycles;
+    since     = since % pass_cycles;
+    from_last = since - (PASS_SAMPLES - 1);
+    if (since < PIPELINE_EDGES)
+      return AT_FILLING;
+    if (from_last <= 0)
+      return AT_FULL;
+    if (from_last < UPDATE_FIRST)
+      return AT_DRAIN;
+    if (from_last <= UPDATE_LAST)
+      return AT_UPDATE;
+    return AT_OTHER;
+  endfunction
+
+  // A register after the first updates of a frame of one iteration: the
+  // pass's users take their final values, and the first update also sets
+  // the image coefficients.
+  function automatic logic [31:0] partial_register(input int frame, input int updates, input int word);
+    int user;
+    if (word >= 20)
+      return updates > 0 ? final_mem[frame * FINAL_WORDS + word] : cfg_mem[frame][32 * (word - 20) +: 32];
+    user = word < 16 ? word / 4 : word - 16;
+    return user < updates * case_lanes ? final_mem[frame * FINAL_WORDS + word] : 32'h0;
+  endfunction
+
+  function automatic bit partials_differ(input int frame);
+    bit same;
+    for (int n = 0; n < point_passes; n++) begin
+      same = 1'b1;
+      for (int k = 0; k < FINAL_WORDS; k++)
+        same &= partial_register(frame, n, k) === partial_register(frame, n + 1, k);
+      if (same)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Number of updates that the registers show, -1 for none of them
+  task automatic read_updates(input int frame, input int expected, output int updates);
+    logic [31:0] data [FINAL_WORDS];
+    bit          match;
+    for (int k = 0; k < FINAL_WORDS; k++)
+      axi_read(final_addr(k), data[k]);
+    updates = -1;
+    for (int n = 0; n <= point_passes; n++) begin
+      match = 1'b1;
+      for (int k = 0; k < FINAL_WORDS; k++)
+        match &= data[k] === partial_register(frame, n, k);
+      if (match)
+        updates = n;
+    end
+    if (updates < 0 && expected >= 0)
+      for (int k = 0; k < FINAL_WORDS; k++)
+        if (data[k] !== partial_register(frame, expected, k)) begin
+          fail($sformatf("case frame %0d after an abort: %s reads %h, expected %h after %0d updates",
+                         frame, final_name(k), data[k], partial_register(frame, expected, k), expected));
+          break;
+        end
+  endtask
+
+  // First issue and pass length from a frame of one pass and one of several
+  task automatic measure_schedule(input int single_hs, input int multi_hs);
+    int single_span;
+    int multi_span;
+    single_span = first_est_cycle[single_hs] - load_end_cycle[single_hs];
+    multi_span  = first_est_cycle[multi_hs] - load_end_cycle[multi_hs];
+    first_issue = single_span - (PASS_SAMPLES - 1) - READOUT_LEAD;
+    pass_cycles = (multi_span - single_span) / (point_passes - 1);
+    $display("abort points: first issue %0d cycles after the last sample beat, passes %0d cycles apart",
+             first_issue, pass_cycles);
+    if (first_issue < 0 || pass_cycles < PASS_SAMPLES ||
+        pass_cycles * (point_passes - 1) != multi_span - single_span) begin
+      fail($sformatf("pass schedule not found: %0d cycles to the first estimate with one pass, %0d with %0d",
+                     single_span, multi_span, point_passes));
+      pass_cycles = 0;
+    end
+  endtask
+
+  task automatic abort_point(input int point, output int hs);
+    logic [31:0]  data;
+    int           next;
+    int           users;
+    int           target;
+    int           at;
+    int           beats;
+    int           held_beat;
+    int           idle_after;
+    int           updates;
+    int           expected;
+    int           pass;
+    int           from_last;
+    logic         ready_seen;
+    logic         valid_seen;
+    abort_phase_t hit;
+    string        where;
+
+    next  = point_next[point];
+    users = case_users(POINT_FRAME);
+    write_settings(POINT_FRAME);
+    hs = handshakes;
+    request_frame(POINT_FRAME, 3'(users));
+
+    // up to the cycle before the planned edge
+    case (point_phase[point])
+      AT_LOADING:
+        send_samples(POINT_FRAME, 5, -1, 1200);
+      AT_READOUT: begin
+        send_samples(POINT_FRAME);
+        wait_est_progress(hs, PAIRS * users + PAIRS / 2);
+        est_mode  = READY_HELD;
+        est_ready = 1'b0;
+        clk_steps(3);
+      end
+      default: begin
+        send_samples(POINT_FRAME);
+        if (point_at_once[point])
+          write_settings(next);
+        target = load_end_cycle[hs] + first_issue + point_pass(point) * pass_cycles + PASS_SAMPLES - 1 +
+                 point_cycle[point];
+        while (cycle < target - 1)
+          clk_step();
+      end
+    endcase
+
+    beats     = load_beats;
+    held_beat = est_beat;
+    if (point_at_once[point]) begin
+      next_case_frame = next;
+      frame_users     = 3'(case_users(next));
+      frame_valid     = 1'b1;
+    end
+    pulse_abort(1);
+    at           = cycle;
+    ready_seen   = o_sample_ready;
+    valid_seen   = o_est_valid;
+    sample_valid = 1'b0;
+    hit = phase_at(hs, at, ready_seen, valid_seen, pass, from_last);
+
+    if (point_at_once[point]) begin
+      request_frame(next, 3'(case_users(next)));
+      where = $sformatf("cycle %0d from the pass's last issue, next frame taken %0d cycles later",
+                        from_last, hs_cycle[handshakes - 1] - at);
+      axi_expect(ADDR_STATUS, STATUS_ABORTED, "ABORTED after an abort point", STATUS_ABORTED);
+      axi_write(ADDR_STATUS, STATUS_ABORTED);
+    end else if (hit == AT_READOUT) begin
+      clk_steps(5);
+      est_mode = READY_ALWAYS;
+      wait_done(hs);
+      frames_counted++;
+      check_final(POINT_FRAME);
+      axi_read(ADDR_STATUS, data);
+      if ((data & STATUS_ABORTED) != 0)
+        fail("ABORTED set by an abort in read-out");
+      check_status_after_done();
+      where = $sformatf("beat %0d held", held_beat);
+    end else begin
+      est_mode = READY_ALWAYS;
+      wait_idle();
+      idle_after = cycle - at;
+      case (hit)
+        AT_LOADING: expected = 0;
+        AT_UPDATE:  expected = pass + 1;
+        AT_OTHER:   expected = -1;
+        default:    expected = pass;
+      endcase
+      read_updates(POINT_FRAME, expected, updates);
+      if (expected >= 0 && updates != expected)
+        fail($sformatf("abort point %0d: registers show %0d updates, expected %0d for %s",
+                       point, updates, expected, phase_text(hit, pass)));
+      axi_expect(ADDR_STATUS, STATUS_ABORTED, "ABORTED after an abort point", STATUS_ABORTED | STATUS_BUSY);
+      axi_write(ADDR_STATUS, STATUS_ABORTED);
+      if (hit == AT_LOADING)
+        where = $sformatf("%0d beats in", beats);
+      else if (hit == AT_OTHER)
+        where = $sformatf("cycle %0d after the last sample beat", at - load_end_cycle[hs]);
+      else
+        where = $sformatf("cycle %0d from the pass's last issue", from_last);
+      where = $sformatf("%s, %0d of %0d updates run, idle %0d cycles later", where, updates,
+                        point_passes, idle_after);
+    end
+
+    $display("abort point %0d: planned %s, hit %s (%s)", point,
+             phase_text(point_phase[point], point_pass(point)), phase_text(hit, pass), where);
+    if (hit != point_phase[point] || (pass >= 0 && pass != point_pass(point)))
+      fail($sformatf("abort point %0d missed its phase: planned %s, hit %s", point,
+                     phase_text(point_phase[point], point_pass(point)), phase_text(hit, pass)));
+  endtask
+
+  task automatic frame_after_point(input int frame, input bit requested, output int hs);
+    if (requested)
+      hs = handshakes - 1;
+    else begin
+      write_settings(frame);
+      hs = handshakes;
+      request_frame(frame, 3'(case_users(frame)));
+    end
+    send_samples(frame);
+    wait_done(hs);
+    frames_counted++;
+    check_final(frame);
+    check_status_after_done();
+  endtask
+
+  task automatic run_abort_points();
+    int abort_hs;
+    int next_hs;
+
+    load_case("gaps");
+    if (case_frames < 4 || cfg_mem[POINT_FRAME][135:128] != 8'd1) begin
+      fail("abort points need the gaps case with one iteration in frame 2");
+      return;
+    end
+    point_passes = (case_users(POINT_FRAME) + case_lanes - 1) / case_lanes;
+    if (point_passes < 2 || case_users(point_next[0]) > case_lanes) begin
+      fail($sformatf("abort points need frame 2 in several passes and frame %0d in one", point_next[0]));
+      return;
+    end
+    if (!partials_differ(POINT_FRAME)) begin
+      fail("the registers of frame 2 cannot tell its updates apart");
+      return;
+    end
+    pass_cycles = 0;
+    power_on_reset();
+
+    for (int k = 0; k < ABORT_POINTS; k++) begin
+      abort_point(k, abort_hs);
+      frame_after_point(point_next[k], point_at_once[k], next_hs);
+      if (k == 0)
+        measure_schedule(next_hs, abort_hs);
+    end
+  endtask
+
   // Every register of the map
   task automatic run_axi();
     logic [31:0] data;
@@ -2086,6 +2386,7 @@
       "reset_axi":    cycle_limit = 30000;
       "reset_both":   cycle_limit = 30000;
       "short":        cycle_limit = 30000;
+      "abort_points": cycle_limit = 400000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2115,6 +2416,7 @@
       "reset_axi":    run_reset_axi();
       "reset_both":   run_reset_both();
       "short":        run_case_plain(case_name == "" ? "short" : case_name);
+      "abort_points": run_abort_points();
       default: ;
     endcase
 
