diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -73,7 +73,7 @@
   // Version: major release in bits 15 to 12, minor release in bits 11 to 8.
   // Grade in bits 7 to 4: 0 for 1.0625 GHz, 1 for 1.125 GHz.
   localparam logic [3:0]  GRADE    = 4'd1;
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h14, GRADE, 2'd0, 2'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h15, GRADE, 2'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
diff -ru a/rtl/tone_estimator.sv b/rtl/tone_estimator.sv
--- a/rtl/tone_estimator.sv
+++ b/rtl/tone_estimator.sv
@@ -19,9 +19,7 @@
   // The inputs of the other configuration are left unread
   /* verilator lint_off UNUSEDSIGNAL */
 
-  // Lane user and frame users, channel estimate at edge 12 (lane estimator)
-  input  logic [1:0]        user,
-  input  logic [2:0]        users,
+  // Channel estimate at edge 12 (lane estimator)
   input  logic              h_valid,
   input  logic [31:0]       h,
   input  logic [1:0]        h_antenna,
@@ -205,96 +203,17 @@
     assign corr_pow = '0;
 
     // ------------------------------------------------------------------------
-    // Other users of the frame
+    // Edge 13: the tone's last symbol term
     // ------------------------------------------------------------------------
 
-    // The product of two P rows is, up to its sign, one of the Walsh patterns
-    // a = (+ + - -), b = (+ - + -) and c = (+ - - +), and half-even rounding
-    // commutes with negation. Each other user's removed combine is therefore the
-    // rounded Walsh sum of its pattern, whose two signs cancel, and walsh_used
-    // marks the patterns that belong to users of the frame.
-    function automatic logic [2:0] walsh_of_users(input logic [1:0] lane_user,
-                                                  input logic [2:0] count);
-      logic [2:0] used;
-      logic [3:0] negative;
-      used = '0;
-      for (int other = 0; other < 4; other++) begin
-        for (int symbol = 0; symbol < 4; symbol++)
-          negative[symbol] = p_negative(lane_user, 2'(symbol)) ^ p_negative(2'(other), 2'(symbol));
-        negative = negative ^ {4{negative[0]}};
-        if (2'(other) != lane_user && 3'(other) < count) begin
-          used[0] = used[0] | (negative[3:1] == 3'b110);
-          used[1] = used[1] | (negative[3:1] == 3'b101);
-          used[2] = used[2] | (negative[3:1] == 3'b011);
-        end
-      end
-      return used;
-    endfunction
-
-    logic [2:0] user_count;
-    logic [2:0] walsh_used;
-
-    always_comb begin
-      if (users == 3'd0)
-        user_count = 3'd1;
-      else if (users > 3'd4)
-        user_count = 3'd4;
-      else
-        user_count = users;
-    end
-
-    always_ff @(posedge clk) begin
-      if (rst)
-        walsh_used <= '0;
-      else
-        walsh_used <= walsh_of_users(user, user_count);
-    end
-
-    // ------------------------------------------------------------------------
-    // Edge 13: rounded Walsh sums of the tone's four symbols
-    // ------------------------------------------------------------------------
-
-    function automatic logic [2:0][17:0] walsh_round(input logic [3:0][16:0] values);
-      logic signed [17:0]    sum_01;
-      logic signed [17:0]    difference_01;
-      logic signed [17:0]    sum_23;
-      logic signed [17:0]    difference_23;
-      logic signed [2:0][18:0] walsh;
-      logic [2:0]            round_up;
-      logic [2:0][17:0]      rounded;
-      sum_01        = 18'($signed(values[0])) + 18'($signed(values[1]));
-      difference_01 = 18'($signed(values[0])) - 18'($signed(values[1]));
-      sum_23        = 18'($signed(values[2])) + 18'($signed(values[3]));
-      difference_23 = 18'($signed(values[2])) - 18'($signed(values[3]));
-      walsh[0]      = 19'(sum_01) - 19'(sum_23);
-      walsh[1]      = 19'(difference_01) + 19'(difference_23);
-      walsh[2]      = 19'(difference_01) - 19'(difference_23);
-      for (int pattern = 0; pattern < 3; pattern++) begin
-        round_up[pattern] = walsh[pattern][1] & (walsh[pattern][0] | walsh[pattern][2]);
-        rounded[pattern]  = 18'($signed(walsh[pattern][18:2])) + 18'(round_up[pattern]);
-      end
-      return rounded;
-    endfunction
-
     // The lane holds h and pr for the four cycles up to its next estimate,
     // which covers symbols 0 to 2 of the shared multiplier. Symbol 3 comes a
     // cycle later and is taken from a copy.
-    logic [3:0][16:0] pr_i;
-    logic [3:0][16:0] pr_q;
-    logic [2:0][17:0] walsh_i;
-    logic [2:0][17:0] walsh_q;
-    logic [33:0]      pr_last_symbol;
-    logic             tone_last;
-
-    for (genvar symbol = 0; symbol < 4; symbol++) begin : g_split
-      assign pr_i[symbol] = pr[symbol][33:17];
-      assign pr_q[symbol] = pr[symbol][16:0];
-    end
+    logic [33:0] pr_last_symbol;
+    logic        tone_last;
 
     always_ff @(posedge gated_clk) begin
       if (h_valid) begin
-        walsh_i        <= walsh_round(pr_i);
-        walsh_q        <= walsh_round(pr_q);
         pr_last_symbol <= pr[3];
         tone_last      <= h_last;
       end
@@ -318,46 +237,25 @@
     end
 
     // ------------------------------------------------------------------------
-    // Edges 14 to 17: symbol terms with the other users removed, one a cycle
+    // Edges 14 to 17: symbol terms, one a cycle
     // ------------------------------------------------------------------------
 
-    // d = pr - sum of the used patterns' rounded sums, each with the sign of its
-    // pattern on this symbol. A subtraction is an inversion plus a carry.
-    function automatic logic signed [18:0] remove_others(input logic [16:0]      value,
-                                                         input logic [2:0][17:0] walsh,
-                                                         input logic [2:0]       used,
-                                                         input logic [2:0]       subtract);
-      logic signed [18:0] total;
-      logic [2:0]         invert;
-      invert = used & subtract;
-      total  = 19'($signed(value));
-      for (int pattern = 0; pattern < 3; pattern++)
-        total = total + (19'($signed(walsh[pattern] & {18{used[pattern]}})) ^ {19{invert[pattern]}});
-      return total + 19'(invert[0]) + 19'(invert[1]) + 19'(invert[2]);
-    endfunction
-
-    // Patterns that are positive on the symbol, so their sums are subtracted
-    logic [2:0]  walsh_subtract;
-    logic [33:0] pr_symbol;
-
-    assign walsh_subtract = {spread_symbol == 2'd0 || spread_symbol == 2'd3,
-                             spread_symbol == 2'd0 || spread_symbol == 2'd2,
-                             spread_symbol == 2'd0 || spread_symbol == 2'd1};
-    assign pr_symbol      = (spread_symbol == 2'd3) ? pr_last_symbol : pr[spread_symbol];
-
-    logic signed [18:0] term_i_14;
-    logic signed [18:0] term_q_14;
+    logic [33:0]        pr_symbol;
+    logic signed [16:0] term_i_14;
+    logic signed [16:0] term_q_14;
     logic [31:0]        h_14;
 
+    assign pr_symbol = (spread_symbol == 2'd3) ? pr_last_symbol : pr[spread_symbol];
+
     always_ff @(posedge gated_clk) begin
-      term_i_14 <= remove_others(pr_symbol[33:17], walsh_i, walsh_used, walsh_subtract);
-      term_q_14 <= remove_others(pr_symbol[16:0], walsh_q, walsh_used, walsh_subtract);
+      term_i_14 <= pr_symbol[33:17];
+      term_q_14 <= pr_symbol[16:0];
       if (spread_run && spread_symbol == 2'd0)
         h_14 <= h;
     end
 
     // ------------------------------------------------------------------------
-    // Edges 15 to 18: correlation partial products, d x conj(H)
+    // Edges 15 to 18: correlation partial products, pr x conj(H)
     // ------------------------------------------------------------------------
 
     logic signed [15:0] h_i_14;
@@ -374,7 +272,7 @@
     assign h_q_high = h_q_14[15:8];
     assign h_q_low  = {1'b0, h_q_14[7:0]};
 
-    // I = dI HI + dQ HQ and Q = dQ HI - dI HQ, split on the estimate bytes
+    // I = prI HI + prQ HQ and Q = prQ HI - prI HQ, split on the estimate bytes
     logic signed [26:0] spread_i_high;
     logic signed [26:0] spread_i_low;
     logic signed [26:0] spread_q_high;
diff -ru a/rtl/update_unit.sv b/rtl/update_unit.sv
--- a/rtl/update_unit.sv
+++ b/rtl/update_unit.sv
@@ -3,7 +3,10 @@
 // Phase and image coefficient update between passes
 // ----------------------------------------------------------------------------
 
-module update_unit #(
+module update_unit
+  import yushan_pkg::p_negative;
+  import yushan_tables_pkg::SINE;
+#(
   parameter int LANES = yushan_pkg::NUM_LANES
 ) (
   input  logic                         clk,
@@ -15,9 +18,11 @@
   input  logic [3:0][31:0]             image_init,
 
   // Pass update
+  input  logic                         prepare,
   input  logic                         start,
   input  logic [LANES-1:0]             pass_users,
   input  logic [1:0]                   pass_base_user,
+  input  logic [2:0]                   frame_users,
   input  logic                         first_pass,
   input  logic [LANES-1:0][3:0][59:0]  corr_c,
   input  logic [LANES-1:0][59:0]       corr_g,
@@ -61,7 +66,15 @@
   logic             first_q;
 
   // A start while busy is ignored, and a frame start abandons the update.
-  assign accept = start & ~busy & ~frame_start;
+  // With other users in the frame the angles wait for their removal.
+  logic removing;
+  logic remove_start;
+  logic remove_done;
+  logic angle_start;
+
+  assign accept       = start & ~busy & ~frame_start;
+  assign remove_start = accept & removing;
+  assign angle_start  = (accept & ~removing) | remove_done;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -87,17 +100,18 @@
   // Activity and clock gate
   // ==========================================================================
 
-  // The CORDIC, the ratio path and the kept I part run on the gated clock.
-  // Their valid bits, the issue counters and every register that the lanes or
-  // the register file read stay on clk.
+  // The CORDIC, the ratio path, the removal datapath and the kept I part run
+  // on the gated clock. Their valid bits, the issue and step counters and
+  // every register that the lanes or the register file read stay on clk.
   logic       issue;
   logic       ratio_issue;
+  logic       remove_active;
   logic       active;
   logic [3:0] drain;
   logic       gate_enable;
   logic       gated_clk;
 
-  assign active = issue | ratio_issue;
+  assign active = issue | ratio_issue | remove_active;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -134,7 +148,7 @@
   logic [23:0] issue_phase;
 
   // The counters rest at zero, so the start cycle issues angle 0.
-  assign issue      = accept | issue_active;
+  assign issue      = angle_start | issue_active;
   assign item_last  = issue_item == 3'(ITEMS - 1);
   assign issue_last = item_last && (issue_lane == 2'(LANES - 1));
 
@@ -168,19 +182,534 @@
     end
   end
 
-  // Sum and phase of the angle
-  assign issue_base = accept ? pass_base_user : base_q;
-  assign issue_user = issue_base + issue_lane;
+  // Sum and phase of the angle. The symbol sums come from the removal's
+  // totals when the frame has other users.
+  logic        in_program;
+  logic [1:0]  read_lane;
+  logic [1:0]  read_symbol;
+  logic [59:0] corr_read;
+  logic [1:0]  lane_now;
+  logic [1:0]  x_symbol;
+  logic [59:0] total_read;
+
+  assign issue_base  = accept ? pass_base_user : base_q;
+  assign issue_user  = issue_base + issue_lane;
+  assign read_lane   = in_program ? lane_now : issue_lane;
+  assign read_symbol = in_program ? x_symbol : issue_item[1:0];
 
   always_comb begin
-    issue_corr = '0;
+    corr_read = '0;
     for (int l = 0; l < LANES; l++) begin
-      if (issue_lane == 2'(l))
-        issue_corr = item_last ? corr_g[l] : corr_c[l][issue_item[1:0]];
+      if (read_lane == 2'(l))
+        corr_read = corr_c[l][read_symbol];
     end
   end
 
-  assign issue_phase = item_last ? slope_state[issue_user] : cpe_state[issue_user][issue_item[1:0]];
+  always_comb begin
+    if (item_last)
+      issue_corr = corr_g[issue_lane];
+    else if (removing)
+      issue_corr = total_read;
+    else
+      issue_corr = corr_read;
+  end
+
+  // The removal reads the users' phases through this select, which the angle
+  // counters leave at symbol 0 while it runs.
+  logic       code_request;
+  logic [1:0] code_phase_user;
+  logic [1:0] code_symbol;
+  logic [1:0] phase_user;
+  logic [1:0] phase_symbol;
+
+  assign phase_user   = code_request ? code_phase_user : issue_user;
+  assign phase_symbol = code_request ? code_symbol : issue_item[1:0];
+  assign issue_phase  = item_last ? slope_state[phase_user] : cpe_state[phase_user][phase_symbol];
+
+  // ==========================================================================
+  // Other users out of the symbol sums
+  // ==========================================================================
+
+  // Pair 4l + v takes user v out of lane l's four sums. The pairs of a pass
+  // run one after the other in increasing order, PAIR_STEPS steps each. The
+  // first pair's codes, mean and reciprocal are made at the pass's go, and
+  // every pair makes those of the next pair while it runs.
+  localparam int         PAIRS         = 4 * LANES;
+  localparam int         PAIR_W        = $clog2(PAIRS);
+  localparam logic [5:0] PAIR_STEPS    = 6'd38;
+  localparam logic [5:0] PROGRAM_LAST  = 6'd42;
+  localparam logic [5:0] PROLOGUE_LAST = 6'd15;
+
+  // Multiplier result rounding and destination
+  localparam logic [1:0] ROUND_14 = 2'd0;
+  localparam logic [1:0] ROUND_15 = 2'd1;
+  localparam logic [1:0] ROUND_17 = 2'd2;
+  localparam logic [1:0] TO_WEIGHT_I = 2'd0;
+  localparam logic [1:0] TO_WEIGHT_Q = 2'd1;
+  localparam logic [1:0] TO_TOTAL    = 2'd2;
+  localparam logic [1:0] TO_DIVIDER  = 2'd3;
+
+  function automatic logic [PAIR_W-1:0] first_pair(input logic [PAIRS-1:0] pairs);
+    first_pair = '0;
+    for (int p = PAIRS - 1; p >= 0; p--) begin
+      if (pairs[p])
+        first_pair = PAIR_W'(p);
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Pairs and steps
+  // --------------------------------------------------------------------------
+
+  logic [PAIRS-1:0]  pass_pairs;
+  logic [PAIRS-1:0]  pending;
+  logic [PAIR_W-1:0] pair_now;
+  logic [PAIR_W-1:0] pair_next;
+  logic              has_next;
+  logic              prepare_go;
+  logic              prologue;
+  logic              program_run;
+  logic [5:0]        step;
+  logic [LANES-1:0]  loaded;
+  logic              lane_first;
+  logic              lane_last;
+  logic              division_busy;
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++) begin
+      for (int v = 0; v < 4; v++)
+        pass_pairs[4 * l + v] = pass_users[l] && 3'(v) < frame_users && 2'(v) != pass_base_user + 2'(l);
+    end
+  end
+
+  assign prepare_go  = prepare & (pass_pairs != '0) & ~frame_start;
+  assign in_program  = remove_start | program_run;
+  assign has_next    = pending != '0;
+  assign pair_next   = first_pair(pending);
+  assign lane_now    = 2'(pair_now >> 2);
+  assign lane_first  = ~loaded[lane_now];
+  assign lane_last   = ~has_next | (2'(pair_next >> 2) != lane_now);
+  assign remove_done = program_run & (step == PROGRAM_LAST);
+
+  assign remove_active = prologue | in_program | division_busy;
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start) begin
+      pending     <= '0;
+      pair_now    <= '0;
+      prologue    <= 1'b0;
+      program_run <= 1'b0;
+      step        <= '0;
+    end else if (prepare_go) begin
+      pair_now <= first_pair(pass_pairs);
+      pending  <= pass_pairs & ~(PAIRS'(1) << first_pair(pass_pairs));
+      prologue <= 1'b1;
+      step     <= '0;
+    end else if (prologue) begin
+      prologue <= step != PROLOGUE_LAST;
+      step     <= (step == PROLOGUE_LAST) ? 6'd0 : step + 6'd1;
+    end else if (in_program && has_next && step == PAIR_STEPS - 6'd1) begin
+      pair_now <= pair_next;
+      pending  <= pending & ~(PAIRS'(1) << pair_next);
+      step     <= '0;
+    end else if (in_program) begin
+      program_run <= step != PROGRAM_LAST;
+      step        <= (step == PROGRAM_LAST) ? 6'd0 : step + 6'd1;
+    end
+  end
+
+  // Every pass of a frame with other users takes them out, and its angles
+  // read the totals
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      removing <= 1'b0;
+    else if (prepare_go)
+      removing <= 1'b1;
+  end
+
+  // Totals of a lane are loaded from its sums by its first pair
+  always_ff @(posedge clk) begin
+    if (rst || remove_start)
+      loaded <= '0;
+    else if (in_program && step == 6'd23)
+      loaded[lane_now] <= 1'b1;
+  end
+
+  // --------------------------------------------------------------------------
+  // Codes: P signs times cos and sin of the phase difference
+  // --------------------------------------------------------------------------
+
+  // Requests at prologue steps 0 to 7 fill the ring and the sums. In a pair,
+  // steps 0 to 7 feed the next pair's sums and steps 25 to 32 its codes into
+  // the ring, as the ring gives up the present pair's. A symbol takes two
+  // requests, cos then sin: the first reads the lane user's phase and the
+  // second the other user's, and their difference serves both. A code is
+  // ready five cycles after its request.
+  logic [PAIR_W-1:0] code_pair;
+  logic [2:0]        code_index;
+  logic              code_to_ring;
+  logic              code_to_sums;
+  logic [1:0]        code_user;
+  logic [1:0]        code_other;
+
+  assign code_request    = (prologue & (step < 6'd8))
+                           | (in_program & has_next & ((step < 6'd8) | (step >= 6'd25 && step < 6'd33)));
+  assign code_pair       = prologue ? pair_now : pair_next;
+  assign code_index      = (in_program & (step >= 6'd25)) ? step[2:0] + 3'd7 : step[2:0];
+  assign code_to_ring    = prologue | (step >= 6'd25);
+  assign code_to_sums    = prologue | (step < 6'd8);
+  assign code_other      = code_pair[1:0];
+  assign code_symbol     = code_index[2:1];
+  assign code_user       = pass_base_user + 2'(code_pair >> 2);
+  assign code_phase_user = code_index[0] ? code_other : code_user;
+
+  // Valid bits on clk, the rest on the gated clock
+  logic [4:0]          code_valid;
+  logic [4:0][4:0]     code_tag;
+  logic [23:0]         own_phase;
+  logic [23:0]         phase_difference;
+  logic                code_sign;
+  logic [8:0]          sine_address;
+  logic [1:0]          code_negate;
+  logic [15:0]         sine;
+  logic signed [15:0]  code;
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      code_valid <= '0;
+    else
+      code_valid <= {code_valid[3:0], code_request};
+  end
+
+  always_ff @(posedge gated_clk) begin
+    code_tag <= {code_tag[3:0], {code_index, code_to_ring, code_to_sums}};
+  end
+
+  // Difference of the other user's phase and the lane user's
+  always_ff @(posedge gated_clk) begin
+    if (!code_index[0])
+      own_phase <= issue_phase;
+    else begin
+      phase_difference <= issue_phase - own_phase;
+      code_sign        <= p_negative(code_user, code_symbol) ^ p_negative(code_other, code_symbol);
+    end
+  end
+
+  // Table address and sign, as the lane's sine and cosine
+  logic [9:0] table_index;
+  logic [1:0] quadrant;
+  logic       code_part;
+  logic       far_end;
+  logic       quadrant_negative;
+
+  assign table_index       = phase_difference[23:14] + 10'(phase_difference[13]);
+  assign quadrant          = table_index[9:8];
+  assign code_part         = code_tag[1][2];
+  assign far_end           = quadrant[0] ^ ~code_part;
+  assign quadrant_negative = code_part ? quadrant[1] : quadrant[1] ^ quadrant[0];
+
+  always_ff @(posedge gated_clk) begin
+    sine_address   <= far_end ? 9'd256 - {1'b0, table_index[7:0]} : {1'b0, table_index[7:0]};
+    code_negate[0] <= quadrant_negative ^ code_sign;
+    sine           <= SINE[sine_address];
+    code_negate[1] <= code_negate[0];
+    code           <= code_negate[1] ? -signed'(sine) : signed'(sine);
+  end
+
+  // --------------------------------------------------------------------------
+  // Code ring, code sums and mean
+  // --------------------------------------------------------------------------
+
+  // The ring holds the pair's eight codes, I and Q of symbols 0 to 3, and
+  // turns once for each use of its head.
+  logic [2:0]              ready_index;
+  logic                    ready_to_ring;
+  logic                    ready_to_sums;
+  logic                    ring_fill;
+  logic                    ring_turn;
+  logic signed [15:0]      ring [8];
+  logic signed [17:0]      code_sum [2];
+  logic signed [15:0]      mean [2];
+  logic                    mean_load;
+
+  assign {ready_index, ready_to_ring, ready_to_sums} = code_tag[4];
+
+  assign ring_fill = code_valid[4] & ready_to_ring;
+  assign ring_turn = in_program & ((step < 6'd16) | (step >= 6'd22 && step < PAIR_STEPS));
+  assign mean_load = (prologue & (step == 6'd13)) | (in_program & has_next & (step == 6'd15));
+
+  always_ff @(posedge gated_clk) begin
+    if (ring_fill || ring_turn) begin
+      for (int k = 0; k < 7; k++)
+        ring[k] <= ring[k + 1];
+      ring[7] <= ring_fill ? code : ring[0];
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (code_valid[4] && ready_to_sums)
+      code_sum[ready_index[0]] <= (ready_index < 3'd2 ? 18'sd0 : code_sum[ready_index[0]]) + 18'(code);
+  end
+
+  // Mean = code sum / 4, half to even
+  always_ff @(posedge gated_clk) begin
+    if (mean_load) begin
+      for (int p = 0; p < 2; p++)
+        mean[p] <= code_sum[p][17:2] + 16'(code_sum[p][1] & (code_sum[p][0] | code_sum[p][2]));
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Multiplier issue
+  // --------------------------------------------------------------------------
+
+  // Pair steps: 0 to 7 projection I (conj(e) X, real part), 8 to 15
+  // projection Q, 16 weight I, 17 and 18 the next pair's squared mean,
+  // 19 weight Q, 22 to 29 the I parts of b x weight, 30 to 37 their Q parts.
+  // A sum's result is stored three cycles after its last product is issued.
+  typedef struct packed {
+    logic       first;
+    logic       last;
+    logic [1:0] round;
+    logic [1:0] target;
+    logic [1:0] lane;
+    logic       saturate;
+  } product_tag_t;
+
+  logic                multiply;
+  product_tag_t        multiply_tag;
+  logic signed [31:0]  factor_a;
+  logic signed [19:0]  factor_b;
+  logic                x_part;
+  logic signed [29:0]  x_value;
+  logic signed [16:0]  centred;
+  logic signed [31:0]  weight [2];
+  logic [18:0]         recip;
+
+  // Sums read for the projections, then for the totals' load
+  assign x_symbol = (step < 6'd16) ? step[2:1] : step[1:0];
+  assign x_part   = (step < 6'd16) ? step[0] ^ step[3] : step[2];
+  assign x_value  = x_part ? corr_read[29:0] : corr_read[59:30];
+  assign centred  = 17'(ring[0]) - 17'(mean[step[0]]);
+
+  always_comb begin
+    multiply     = 1'b0;
+    multiply_tag = '{first: 1'b1, last: 1'b1, round: ROUND_17, target: TO_DIVIDER, lane: lane_now,
+                     saturate: lane_last};
+    factor_a     = 32'(mean[step[0]]);
+    factor_b     = 20'(mean[step[0]]);
+    if (prologue) begin
+      multiply           = step == 6'd14 || step == 6'd15;
+      multiply_tag.first = step == 6'd14;
+      multiply_tag.last  = step == 6'd15;
+    end else if (in_program) begin
+      if (step < 6'd16) begin
+        multiply            = 1'b1;
+        multiply_tag.first  = step[2:0] == 3'd0;
+        multiply_tag.last   = step[2:0] == 3'd7;
+        multiply_tag.target = step[3] ? TO_WEIGHT_Q : TO_WEIGHT_I;
+        factor_a            = 32'(x_value);
+        factor_b            = (step[3] & step[0]) ? -20'(centred) : 20'(centred);
+      end else if (step == 6'd16 || step == 6'd19) begin
+        multiply            = 1'b1;
+        multiply_tag.round  = ROUND_14;
+        multiply_tag.target = step[0] ? TO_WEIGHT_Q : TO_WEIGHT_I;
+        factor_a            = weight[step[0]];
+        factor_b            = 20'({1'b0, recip});
+      end else if (step == 6'd17 || step == 6'd18) begin
+        multiply           = has_next;
+        multiply_tag.first = step == 6'd17;
+        multiply_tag.last  = step == 6'd18;
+      end else if (step >= 6'd22 && step < PAIR_STEPS) begin
+        multiply            = 1'b1;
+        multiply_tag.first  = ~step[0];
+        multiply_tag.last   = step[0];
+        multiply_tag.round  = ROUND_15;
+        multiply_tag.target = TO_TOTAL;
+        factor_a            = weight[step[0] ^ (step >= 6'd30)];
+        factor_b            = (step[0] & (step < 6'd30)) ? -20'(ring[0]) : 20'(ring[0]);
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Multiplier: operands, two half products, sum
+  // --------------------------------------------------------------------------
+
+  logic [2:0]          product_valid;
+  product_tag_t        product_tag [3];
+  logic signed [31:0]  operand_a;
+  logic signed [19:0]  operand_b;
+  logic signed [41:0]  product_high;
+  logic signed [42:0]  product_low;
+  logic signed [51:0]  sum;
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      product_valid <= '0;
+    else
+      product_valid <= {product_valid[1:0], multiply};
+  end
+
+  always_ff @(posedge gated_clk) begin
+    product_tag[0] <= multiply_tag;
+    product_tag[1] <= product_tag[0];
+    product_tag[2] <= product_tag[1];
+    operand_a      <= factor_a;
+    operand_b      <= factor_b;
+    product_high   <= operand_a * signed'(operand_b[19:10]);
+    product_low    <= operand_a * signed'({1'b0, operand_b[9:0]});
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (product_valid[1])
+      sum <= (product_tag[1].first ? 52'sd0 : sum) + (52'(product_high) <<< 10) + 52'(product_low);
+  end
+
+  // --------------------------------------------------------------------------
+  // Rounding of a finished sum
+  // --------------------------------------------------------------------------
+
+  // rs(sum, k, 32) for k = 14, 15 or 17
+  function automatic logic signed [31:0] round_sum(input logic signed [51:0] value, input logic [1:0] round);
+    logic signed [37:0] kept;
+    logic               half;
+    logic               sticky;
+    logic signed [38:0] rounded;
+    case (round)
+      ROUND_14: begin
+        kept   = value[51:14];
+        half   = value[13];
+        sticky = value[12:0] != '0;
+      end
+      ROUND_15: begin
+        kept   = 38'(signed'(value[51:15]));
+        half   = value[14];
+        sticky = value[13:0] != '0;
+      end
+      default: begin
+        kept   = 38'(signed'(value[51:17]));
+        half   = value[16];
+        sticky = value[15:0] != '0;
+      end
+    endcase
+    rounded = 39'(kept) + 39'(half & (sticky | kept[0]));
+    if (rounded > 39'sd2147483647)
+      return 32'sh7fffffff;
+    if (rounded < -39'sd2147483648)
+      return 32'sh80000000;
+    return rounded[31:0];
+  endfunction
+
+  logic               sum_ready;
+  logic               term_valid;
+  logic signed [31:0] term;
+  logic [1:0]         term_lane;
+  logic               term_saturate;
+
+  assign sum_ready = product_valid[2] & product_tag[2].last;
+
+  always_ff @(posedge gated_clk) begin
+    if (sum_ready && product_tag[2].target == TO_WEIGHT_I)
+      weight[0] <= round_sum(sum, product_tag[2].round);
+    if (sum_ready && product_tag[2].target == TO_WEIGHT_Q)
+      weight[1] <= round_sum(sum, product_tag[2].round);
+    if (sum_ready && product_tag[2].target == TO_TOTAL) begin
+      term          <= round_sum(sum, product_tag[2].round);
+      term_lane     <= product_tag[2].lane;
+      term_saturate <= product_tag[2].saturate;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      term_valid <= 1'b0;
+    else
+      term_valid <= sum_ready & (product_tag[2].target == TO_TOTAL);
+  end
+
+  // --------------------------------------------------------------------------
+  // Reciprocal: floor(2^44 / norm), one quotient bit a cycle
+  // --------------------------------------------------------------------------
+
+  // norm = max(2^30 - meanI^2 - meanQ^2, 2^26), so the quotient has 19 bits
+  logic               division_load;
+  logic [4:0]         division_count;
+  logic signed [32:0] norm_difference;
+  logic [30:0]        norm;
+  logic [30:0]        divisor;
+  logic [31:0]        remainder;
+  logic signed [32:0] remainder_less;
+
+  assign division_load   = sum_ready & (product_tag[2].target == TO_DIVIDER);
+  assign norm_difference = 33'sd1073741824 - 33'(sum);
+  assign norm            = (norm_difference < 33'sd67108864) ? 31'd67108864 : norm_difference[30:0];
+  assign remainder_less  = signed'({1'b0, remainder}) - signed'({2'b0, divisor});
+  assign division_busy   = division_count != '0;
+
+  always_ff @(posedge clk) begin
+    if (rst || frame_start)
+      division_count <= '0;
+    else if (division_load)
+      division_count <= 5'd19;
+    else if (division_busy)
+      division_count <= division_count - 5'd1;
+  end
+
+  always_ff @(posedge gated_clk) begin
+    if (division_load) begin
+      divisor   <= norm;
+      remainder <= 32'd67108864;
+      recip     <= '0;
+    end else if (division_busy) begin
+      remainder <= remainder_less[32] ? remainder << 1 : 32'(remainder_less) << 1;
+      recip     <= {recip[17:0], ~remainder_less[32]};
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Totals
+  // --------------------------------------------------------------------------
+
+  // Each lane's totals, I of symbols 0 to 3 then Q, turn once a load, once a
+  // term and once an angle issue, with the head replaced at each.
+  logic signed [33:0] total [LANES][8];
+  logic signed [33:0] total_less [LANES];
+  logic               total_load;
+  logic               total_turn;
+
+  assign total_load = in_program & lane_first & (step >= 6'd16) & (step < 6'd24);
+  assign total_turn = removing & issue & ~item_last;
+  assign total_read = {total[issue_lane][0][29:0], total[issue_lane][4][29:0]};
+
+  function automatic logic signed [33:0] saturate_total(input logic signed [33:0] value);
+    if (value > 34'sd536870911)
+      return 34'sd536870911;
+    if (value < -34'sd536870912)
+      return -34'sd536870912;
+    return value;
+  endfunction
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++)
+      total_less[l] = total[l][0] - 34'(term);
+  end
+
+  always_ff @(posedge gated_clk) begin
+    for (int l = 0; l < LANES; l++) begin
+      if ((total_load && lane_now == 2'(l)) || (term_valid && term_lane == 2'(l))
+          || (total_turn && issue_lane == 2'(l))) begin
+        for (int k = 0; k < 7; k++)
+          total[l][k] <= total[l][k + 1];
+        if (total_load)
+          total[l][7] <= 34'(x_value);
+        else if (term_valid)
+          total[l][7] <= term_saturate ? saturate_total(total_less[l]) : total_less[l];
+        else
+          total[l][7] <= total[l][0];
+      end
+    end
+  end
 
   // ==========================================================================
   // Angles
@@ -302,17 +831,26 @@
   // End of the update
   // ==========================================================================
 
-  // Angle k is stored 8 edges after its issue, ratio part j 9 edges after.
-  // The last angle ends the update, except with one lane, where the eighth
-  // ratio part is stored later.
-  localparam int  ANGLE_END  = 5 * LANES - 1 + 8;
-  localparam int  RATIO_END  = 7 + 9;
-  localparam bit  RATIO_LAST = RATIO_END > ANGLE_END;
-
+  // The update ends when both its last angle and its last ratio part are
+  // stored, whichever comes later.
+  logic angle_finish;
   logic ratio_finish;
+  logic angles_stored;
+  logic ratios_stored;
 
+  assign angle_finish = angle_valid & angle_last;
   assign ratio_finish = ratio_valid & (ratio_antenna == 2'd3) & ratio_part;
-  assign finish       = RATIO_LAST ? ratio_finish : angle_valid & angle_last;
+  assign finish       = (angle_finish | angles_stored) & (ratio_finish | ratios_stored);
+
+  always_ff @(posedge clk) begin
+    if (rst || accept || finish || frame_start) begin
+      angles_stored <= 1'b0;
+      ratios_stored <= 1'b0;
+    end else begin
+      angles_stored <= angles_stored | angle_finish;
+      ratios_stored <= ratios_stored | ratio_finish;
+    end
+  end
 
   // ==========================================================================
   // State
@@ -437,4 +975,16 @@
     issue || ratio_issue || (|u_cordic.valid_q[6:0]) || (|u_ratio.valid_q[7:0])
     || (ratio_valid && !ratio_part) |-> gate_enable);
 
+  // The same for the removal's steps, codes, products, terms and quotient bits
+  a_removal_gate_open : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    remove_active || (|code_valid) || (|product_valid) || term_valid |-> gate_enable);
+
+  // The first pair's reciprocal is ready long before the pass ends
+  a_prepared : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    remove_start |-> !prologue && !division_busy);
+
+  // Every update of a frame with other users removes them
+  a_removal_taken : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    accept |-> removing == (frame_users != 3'd1));
+
 endmodule
diff -ru a/rtl/yushan_est.sv b/rtl/yushan_est.sv
--- a/rtl/yushan_est.sv
+++ b/rtl/yushan_est.sv
@@ -71,6 +71,7 @@
 
   logic rst;
   logic rst_axi;
+  logic rst_axi_sync;
   logic clk_axi;
   logic axi_reset_n;
 
@@ -95,9 +96,14 @@
   reset_sync u_rst_axi_sync (
     .clk     (clk_axi),
     .reset_n (axi_reset_n),
-    .reset   (rst_axi)
+    .reset   (rst_axi_sync)
   );
 
+  // rst also resets the slave at once, at the edge at which the clk domain
+  // resets. Through the synchronizer alone the slave would run two more edges
+  // while the divider passes every pulse, and axi_phase marks none of them.
+  assign rst_axi = rst_axi_sync | rst;
+
   // --------------------------------------------------------------------------
   // Unit interconnect
   // --------------------------------------------------------------------------
@@ -418,8 +424,6 @@
       .test_mode   (test_mode),
       .clear       (pass_start),
       .enable      (lane_active[lane]),
-      .user        (lane_user[lane]),
-      .users       (readout_users),
       .h_valid     (h_valid[lane]),
       .h           (h[lane]),
       .h_antenna   (h_antenna[lane]),
@@ -454,8 +458,6 @@
     .test_mode   (test_mode),
     .clear       (pass_start),
     .enable      (resid_active),
-    .user        ('0),
-    .users       ('0),
     .h_valid     (1'b0),
     .h           ('0),
     .h_antenna   ('0),
@@ -567,9 +569,11 @@
     .test_mode      (test_mode),
     .frame_start    (frame_start),
     .image_init     (image_init),
+    .prepare        (pass_start),
     .start          (update_start),
     .pass_users     (pass_users),
     .pass_base_user (pass_base_user),
+    .frame_users    (readout_users),
     .first_pass     (first_pass),
     .corr_c         (corr_c),
     .corr_g         (corr_g),
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv
+++ b/tb/yushan_est_tb.sv
@@ -29,6 +29,7 @@
   localparam int READOUT_LEAD    = 44;
   localparam int POINT_FRAME     = 2;
   localparam int ABORT_POINTS    = 9;
+  localparam int RESPONSE_HOLD   = 1000;
 
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_CONTROL    = 12'h004;
@@ -260,6 +261,9 @@
   int           axi_edges;
   bit           clk_reset_seen;
   bit           axi_reset_seen;
+  bit           rstn_seen_high;
+  int           rstn_fall_cycle;
+  int           rstn_rise_cycle;
 
   task automatic set_period();
     int period_ps;
@@ -335,6 +339,12 @@
     // While the synchronized rst_n is high the divider passes every
     // pulse, so every clk edge is then also a clk_axi edge.
     rstn_history = {rstn_history[14:0], i_rst_n};
+    if (rstn_history[1:0] == 2'b10)
+      rstn_fall_cycle = cycle;
+    if (rstn_history[1:0] == 2'b01)
+      rstn_rise_cycle = cycle;
+    if (i_rst_n === 1'b1)
+      rstn_seen_high = 1'b1;
     axi_edge_now = (o_axi_phase === 1'b1) || !rstn_history[2];
     if (axi_edge_now) begin
       axi_edges++;
@@ -349,6 +359,8 @@
       check_known();
     if (clk_reset_seen)
       monitor_clk_ports();
+    if (rstn_seen_high && rstn_history[8:3] != 6'h3f)
+      check_axi_in_clk_reset();
     if (axi_reset_seen && axi_edge_now)
       monitor_axi_ports();
   endfunction
@@ -594,6 +606,23 @@
   // AXI4-Lite monitor (at clk_axi edges)
   // --------------------------------------------------------------------------
 
+  // Every clk cycle from the one in which the clk-domain ports fall to
+  // the one that the eighth clk edge after the rst_n release ends, since
+  // an AXI ready may rise at that edge. Power-up is left out, because
+  // rst_n starts low there and never falls.
+  function automatic void check_axi_in_clk_reset();
+    string when;
+    if (o_awready === 1'b0 && o_wready === 1'b0 && o_arready === 1'b0 &&
+        o_bvalid === 1'b0 && o_rvalid === 1'b0)
+      return;
+    if (rstn_rise_cycle > rstn_fall_cycle)
+      when = $sformatf("in the cycle ending at clk edge %0d after rst_n rose", cycle - rstn_rise_cycle + 1);
+    else
+      when = $sformatf("%0d cycles after the cycle in which rst_n fell", cycle - rstn_fall_cycle);
+    fail($sformatf("AXI port active in the clk reset, %s: awready %b wready %b arready %b bvalid %b rvalid %b",
+                   when, o_awready, o_wready, o_arready, o_bvalid, o_rvalid));
+  endfunction
+
   function automatic void monitor_axi_ports();
     bit forced;
     bit settled;
@@ -835,8 +864,8 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    // Release 1.4 of the 1.125 GHz grade
-    return {16'h5945, 8'h14, 4'd1, 2'd0, 2'(case_lanes)};
+    // Release 1.5 of the 1.125 GHz grade
+    return {16'h5945, 8'h15, 4'd1, 2'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
@@ -2110,6 +2139,10 @@
     frames_counted++;
     check_final(0);
     check_status_after_done();
+
+    // rst_n while idle, with a write and a read response waiting
+    reset_with_responses(1'b0, 1'b1);
+    reset_with_responses(1'b0, 1'b0);
   endtask
 
   // s_axi_aresetn alone in mid-traffic, the frame goes on
@@ -2198,6 +2231,10 @@
       for (int offset = 0; offset < 12; offset++)
         reset_in_transfer(kind, offset);
 
+    // both resets with a write and a read response waiting
+    reset_with_responses(1'b1, 1'b1);
+    reset_with_responses(1'b1, 1'b0);
+
     // a correct frame
     write_settings(0);
     hs = handshakes;
@@ -2305,6 +2342,45 @@
     wait_idle();
   endtask
 
+  // A write and a read are taken and their responses held with bready
+  // and rready low, which RESPONSE_HOLD keeps beyond the access time-out.
+  // The reset inputs fall in the clk cycle that a clk_axi edge starts, or
+  // in the next one, and stay low for the minimum time.
+  task automatic reset_with_responses(input bit with_axi_reset, input bit at_axi_edge);
+    logic [31:0] data;
+    bit          ok;
+    int          waited;
+
+    fork
+      axi_access(1'b1, ADDR_IMAGE_INIT + 12'h4, 32'h0f0f_0f0f, 4'hf, 1'b1, ADDR_CONTROL, data, ok,
+                 0, 0, RESPONSE_HOLD, RESPONSE_HOLD, 1'b1);
+      begin
+        waited = 0;
+        while (!(o_bvalid === 1'b1 && o_rvalid === 1'b1) && waited < 16) begin
+          clk_step();
+          waited++;
+        end
+        if (o_bvalid !== 1'b1 || o_rvalid !== 1'b1)
+          fail("write and read responses not both waiting before the reset");
+        if (axi_edge_now != at_axi_edge)
+          clk_step();
+
+        rst_n = 1'b0;
+        if (with_axi_reset)
+          s_axi_aresetn = 1'b0;
+        epoch++;
+        axi_epoch++;
+        clk_steps(8);
+        rst_n         = 1'b1;
+        s_axi_aresetn = 1'b1;
+      end
+    join
+    frames_counted = 0;
+
+    first_access_check(ADDR_IMAGE_INIT + 12'h4, 32'hffff_ffff);
+    wait_idle();
+  endtask
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -2315,7 +2391,7 @@
     if (!$value$plusargs("case=%s", case_name))
       case_name = "";
     if (!$value$plusargs("cases=%s", cases_dir))
-      cases_dir = "tests/cases";
+      cases_dir = "tests/cases_1_5";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     four_state = $test$plusargs("four_state");
@@ -2335,6 +2411,9 @@
     arstn_history   = '1;
     clk_reset_seen  = 1'b0;
     axi_reset_seen  = 1'b0;
+    rstn_seen_high  = 1'b0;
+    rstn_fall_cycle = -1;
+    rstn_rise_cycle = -1;
     pa_known        = 1'b0;
     state           = IDLE;
     handshakes      = 0;
