diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-24 03:40:00.245715085 +0000
+++ b/rtl/axi_regs.sv	2026-12-24 03:40:05.282944234 +0000
@@ -73,7 +73,7 @@
   // Version: major release in bits 15 to 12, minor release in bits 11 to 8.
   // Grade in bits 7 to 4: 0 for 1.0625 GHz, 1 for 1.125 GHz.
   localparam logic [3:0]  GRADE    = 4'd1;
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h12, GRADE, 2'd0, 2'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h13, GRADE, 2'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
diff -ru a/rtl/cordic_vectoring.sv b/rtl/cordic_vectoring.sv
--- a/rtl/cordic_vectoring.sv	2026-12-24 03:40:00.215773728 +0000
+++ b/rtl/cordic_vectoring.sv	2026-12-24 04:08:48.218263057 +0000
@@ -9,6 +9,7 @@
   parameter int TAG_W = 1
 ) (
   input  logic             clk,
+  input  logic             gated_clk,
   input  logic             rst,
   input  logic             flush,
 
@@ -26,7 +27,9 @@
   // The entry register is followed by seven stages of two iterations and a
   // last stage without a register, so the caller captures out_phase 8 edges
   // after the input is taken. Z starts at the phase to advance, so the angle
-  // is added mod 2^24 on the way and needs no adder of its own.
+  // is added mod 2^24 on the way and needs no adder of its own. The valid bits
+  // run on clk and every other register on gated_clk, which must run at each
+  // edge that loads a valid input or a valid stage.
   localparam int STAGES = 8;
 
   // ==========================================================================
@@ -69,7 +72,7 @@
   end
 
   // Tags
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     tag_q[0] <= in_tag;
     for (int k = 1; k < STAGES; k++)
       tag_q[k] <= tag_q[k-1];
@@ -87,7 +90,7 @@
   assign x_wide     = 32'(signed'(in_x));
   assign y_wide     = 32'(signed'(in_y));
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     x_q[0]    <= x_negative ? -x_wide : x_wide;
     y_q[0]    <= x_negative ? -y_wide : y_wide;
     z_q[0]    <= {in_phase[23] ^ x_negative, in_phase[22:0]};
@@ -139,7 +142,7 @@
       assign z_step = zero_q[k-1] ? '0 : STEP[{turn_a, turn_q[k-1]}];
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge gated_clk) begin
       x_q[k]    <= x_b;
       y_q[k]    <= y_b;
       z_q[k]    <= z_q[k-1] + z_step;
diff -ru a/rtl/est_stream.sv b/rtl/est_stream.sv
--- a/rtl/est_stream.sv	2026-12-24 03:40:00.215835874 +0000
+++ b/rtl/est_stream.sv	2026-12-24 04:08:48.221421081 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
+  input  logic                  test_mode,
 
   // Sequencer
   input  logic                  start,
@@ -34,6 +35,10 @@
   // two in the skid registers, so two reads can be in flight at full rate.
   localparam logic [1:0] CAPACITY = 2'd3;
 
+  // Cycles the gated clock runs on after the last read. The word of that read
+  // enters a skid register at most two edges later.
+  localparam logic [1:0] DRAIN_CYCLES = 2'd2;
+
   typedef struct packed {
     logic [255:0] data;
     logic [1:0]   user;
@@ -98,6 +103,35 @@
   end
 
   // --------------------------------------------------------------------------
+  // Activity and clock gate
+  // --------------------------------------------------------------------------
+
+  // The address, the tags and the skid registers run on the gated clock. The
+  // read sequence, the valid flags, the RAM enables and the output register,
+  // which drives the estimate port, stay on clk.
+  logic [1:0] drain;
+  logic       gate_enable;
+  logic       gated_clk;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      drain <= '0;
+    else if (active)
+      drain <= DRAIN_CYCLES;
+    else if (drain != '0)
+      drain <= drain - 2'd1;
+  end
+
+  assign gate_enable = active | rst | (drain != '0);
+
+  clock_gate u_clock_gate (
+    .clk     (clk),
+    .en      (gate_enable),
+    .test_en (test_mode),
+    .gclk    (gated_clk)
+  );
+
+  // --------------------------------------------------------------------------
   // RAM control and tags
   // --------------------------------------------------------------------------
 
@@ -108,7 +142,7 @@
       ram_ce <= {5{read}} & (5'd1 << source);
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst)
       ram_addr <= '0;
     else if (read)
@@ -133,7 +167,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst) begin
       tag_source_1 <= '0;
       tag_last_1   <= 1'b0;
@@ -144,7 +178,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst) begin
       tag_source_2 <= '0;
       tag_last_2   <= 1'b0;
@@ -185,7 +219,7 @@
   assign push        = tag_valid_2 & ~(output_load & skid_empty);
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_skid
-    always_ff @(posedge clk) begin
+    always_ff @(posedge gated_clk) begin
       if (rst)
         skid[entry] <= '0;
       else if (push & (skid_write == 1'(entry)))
@@ -252,4 +286,8 @@
 
   a_skid_room : assert property (@(posedge clk) disable iff (rst || !checks_on) push |-> ~skid_valid[skid_write]);
 
+  // The gate is open at every edge that loads the address, a tag or a skid entry
+  a_gate_open : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    read || tag_valid_1 || push |-> gate_enable);
+
 endmodule
diff -ru a/rtl/image_comp.sv b/rtl/image_comp.sv
--- a/rtl/image_comp.sv	2026-12-24 03:40:00.215882983 +0000
+++ b/rtl/image_comp.sv	2026-12-24 03:56:54.188745756 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                           clk,
   input  logic                           rst,
+  input  logic                           test_mode,
 
   // Stage-1 bus from the sample reader
   input  logic                           s1_valid,
@@ -51,13 +52,44 @@
     logic [7:0] pair;
   } tag_t;
 
+  // A sample on the stage-1 bus loads the edge-2 registers, and its last gated
+  // register loads at edge 6, so the gate stays open for the four cycles after
+  // the sample has left the bus.
+  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
+
+  // --------------------------------------------------------------------------
+  // Activity and clock gate
+  // --------------------------------------------------------------------------
+
+  logic [2:0] drain;
+  logic       gate_enable;
+  logic       gated_clk;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      drain <= '0;
+    else if (s1_valid)
+      drain <= DRAIN_CYCLES;
+    else if (drain != '0)
+      drain <= drain - 3'd1;
+  end
+
+  assign gate_enable = s1_valid | beta_load | rst | (drain != '0);
+
+  clock_gate u_clock_gate (
+    .clk     (clk),
+    .en      (gate_enable),
+    .test_en (test_mode),
+    .gclk    (gated_clk)
+  );
+
   // --------------------------------------------------------------------------
   // Coefficient copy
   // --------------------------------------------------------------------------
 
   logic [3:0][31:0] beta;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst)
       beta <= '0;
     else if (beta_load)
@@ -75,7 +107,7 @@
   logic [31:0] ym_2;
   tag_t        tag_2;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     beta_2 <= beta[s1_antenna];
     y_2    <= s1_y;
     ym_2   <= s1_ym;
@@ -94,7 +126,7 @@
     .OUT_WIDTH (16),
     .CONJUGATE (1'b1)
   ) u_image_multiply (
-    .clk       (clk),
+    .clk       (gated_clk),
     .a         (beta_2),
     .b         (ym_2),
     .product_i (image_i),
@@ -112,7 +144,7 @@
   logic [31:0] ym_5;
   tag_t        tag_5;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     y_3   <= y_2;
     ym_3  <= ym_2;
     tag_3 <= tag_2;
@@ -156,7 +188,7 @@
 
   assign z = {subtract_sat(y_5[31:16], image_i), subtract_sat(y_5[15:0], image_q)};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       lane_z[lane]       <= z;
       lane_antenna[lane] <= tag_5.antenna;
@@ -217,4 +249,8 @@
                            && res_ym == $past(s1_ym, 5)
                            && res_tone == $past(s1_tone, 5));
 
+  // The gate is open while a sample or a coefficient load is anywhere in the unit
+  a_gate_open : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    s1_valid || beta_load || (|valid_pipe) |-> gate_enable);
+
 endmodule
diff -ru a/rtl/image_ratio.sv b/rtl/image_ratio.sv
--- a/rtl/image_ratio.sv	2026-12-24 03:40:00.215927035 +0000
+++ b/rtl/image_ratio.sv	2026-12-24 04:08:48.223834649 +0000
@@ -8,6 +8,7 @@
   import yushan_tables_pkg::RECIP_SLOPE;
 (
   input  logic             clk,
+  input  logic             gated_clk,
   input  logic             rst,
   input  logic             flush,
 
@@ -26,7 +27,9 @@
   // One part of one antenna's ratio per input, I (in_part = 0) or Q. The
   // ratio is registered 8 edges after the input is taken. The power is read
   // at the input edge and the correlation 4 edges later, so both sums must
-  // hold still in between.
+  // hold still in between. The valid bits run on clk and every other register
+  // on gated_clk, which must run at each edge that loads a valid input or a
+  // valid stage.
   localparam int STAGES = 9;
 
   // ==========================================================================
@@ -47,7 +50,7 @@
   end
 
   // Antenna and part
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     select_q[0] <= {in_antenna, in_part};
     for (int k = 1; k < STAGES; k++)
       select_q[k] <= select_q[k-1];
@@ -76,7 +79,7 @@
   assign power = corr_pow[in_antenna];
 
   // Leading one
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     power_q      <= power;
     zeros_q[0]   <= lead_zeros(power);
     nonzero_q[0] <= power != '0;
@@ -89,7 +92,7 @@
   // Shift it to bit 29, keep the 16 bits below
   assign mantissa = 16'(30'(power_q << zeros_q[0]) >> 13);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     mantissa_q <= mantissa;
   end
 
@@ -106,14 +109,14 @@
   logic [29:0] corr_part_q;
 
   // Table
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     base_q[0]  <= RECIP[{1'b0, mantissa_q[15:10]}];
     slope_q    <= RECIP_SLOPE[mantissa_q[15:10]];
     fraction_q <= mantissa_q[9:0];
   end
 
   // Slope times fraction
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     drop_q    <= slope_q * fraction_q;
     base_q[1] <= base_q[0];
   end
@@ -121,7 +124,7 @@
   // Round the drop by 10 bits, half to even
   assign drop_up = drop_q[9] & ((drop_q[8:0] != '0) | drop_q[10]);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (nonzero_q[3])
       recip_q <= base_q[1] - 18'(drop_q[21:10]) - 18'(drop_up);
     else
@@ -146,13 +149,13 @@
   assign recip_high = signed'({1'b0, recip_q[17:9]});
 
   // Partial products
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     part_low_q  <= 39'(signed'(corr_part_q) * recip_low);
     part_high_q <= 39'(signed'(corr_part_q) * recip_high);
   end
 
   // Sum
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     product_q <= (48'(part_high_q) <<< 9) + 48'(part_low_q);
   end
 
@@ -176,7 +179,7 @@
   assign below_mask = ~({48{1'b1}} << shift);
   assign shifted    = product_q >>> shift;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     kept_q     <= shifted[16:0];
     sticky_q   <= (product_q & below_mask) != '0;
     fits_q     <= (shifted[47:16] == '0) || (shifted[47:16] == '1);
@@ -186,7 +189,7 @@
   assign round_up = kept_q[0] & (sticky_q | kept_q[1]);
   assign rounded  = kept_q[16:1] + 16'(round_up);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (!fits_q)
       out_ratio <= negative_q ? 16'h8000 : 16'h7fff;
     else if (round_up && kept_q[16:1] == 16'h7fff)
diff -ru a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv	2026-12-24 03:40:00.216162216 +0000
+++ b/rtl/sram_256x256.sv	2026-12-24 03:40:05.297470214 +0000
@@ -5,6 +5,7 @@
 
 module sram_256x256 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -12,8 +13,20 @@
   output logic [255:0] rdata
 );
 
-  fakeram7_256x256 u_macro (
+  // The macro charges its clock-pin energy on every edge, enabled or not, so
+  // its clock runs only on the edges where ce is high. Every read and write
+  // has ce high, and test_en opens the gate in the scan modes.
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
     .clk     (clk),
+    .en      (ce),
+    .test_en (test_en),
+    .gclk    (macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ru a/rtl/update_unit.sv b/rtl/update_unit.sv
--- a/rtl/update_unit.sv	2026-12-24 03:40:00.216265510 +0000
+++ b/rtl/update_unit.sv	2026-12-24 04:08:48.224903955 +0000
@@ -8,6 +8,7 @@
 ) (
   input  logic                         clk,
   input  logic                         rst,
+  input  logic                         test_mode,
 
   // Frame start
   input  logic                         frame_start,
@@ -43,6 +44,11 @@
   // symbol phases, item 4 the slope).
   localparam int ITEMS = 5;
 
+  // Cycles the datapath clock runs on after the last angle or ratio part is
+  // issued. A ratio part's last gated register loads 8 edges after its issue,
+  // and an angle's 7 edges after.
+  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
+
   // ==========================================================================
   // Update control
   // ==========================================================================
@@ -78,11 +84,44 @@
   end
 
   // ==========================================================================
+  // Activity and clock gate
+  // ==========================================================================
+
+  // The CORDIC, the ratio path and the kept I part run on the gated clock.
+  // Their valid bits, the issue counters and every register that the lanes or
+  // the register file read stay on clk.
+  logic       issue;
+  logic       ratio_issue;
+  logic       active;
+  logic [3:0] drain;
+  logic       gate_enable;
+  logic       gated_clk;
+
+  assign active = issue | ratio_issue;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      drain <= '0;
+    else if (active)
+      drain <= DRAIN_CYCLES;
+    else if (drain != '0)
+      drain <= drain - 4'd1;
+  end
+
+  assign gate_enable = active | rst | (drain != '0);
+
+  clock_gate u_clock_gate (
+    .clk     (clk),
+    .en      (gate_enable),
+    .test_en (test_mode),
+    .gclk    (gated_clk)
+  );
+
+  // ==========================================================================
   // Issue, one angle a cycle from the start cycle on
   // ==========================================================================
 
   logic        issue_active;
-  logic        issue;
   logic        issue_last;
   logic        item_last;
   logic [1:0]  issue_lane;
@@ -160,6 +199,7 @@
     .TAG_W (6)
   ) u_cordic (
     .clk       (clk),
+    .gated_clk (gated_clk),
     .rst       (rst),
     .flush     (frame_start),
     .in_valid  (issue),
@@ -192,7 +232,6 @@
   // The I and Q parts of the four antennas go in one a cycle from the start
   // cycle on, and share one multiplier.
   logic        ratio_active;
-  logic        ratio_issue;
   logic [2:0]  ratio_step;
   logic        ratio_valid;
   logic [1:0]  ratio_antenna;
@@ -218,6 +257,7 @@
 
   image_ratio u_ratio (
     .clk         (clk),
+    .gated_clk   (gated_clk),
     .rst         (rst),
     .flush       (frame_start),
     .in_valid    (ratio_issue),
@@ -232,7 +272,7 @@
   );
 
   // The I part waits for the Q part, so a coefficient changes in one edge.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst)
       ratio_real <= '0;
     else if (ratio_valid & ~ratio_part)
@@ -374,4 +414,27 @@
 
   assign beta_value = beta_state;
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // The checks rest until the reset has acted once, because the start state
+  // is arbitrary. They start at the edge after the first one that rst resets,
+  // since a check at that edge still reads the start state. Nothing but the
+  // checks reads these flags.
+  logic reset_seen = 1'b0;
+  logic checks_on  = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      reset_seen <= 1'b1;
+    checks_on <= reset_seen;
+  end
+
+  // The gate is open at every edge that loads an angle or a ratio part into a
+  // gated stage, and at the edge that keeps an I part for its Q part
+  a_gate_open : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    issue || ratio_issue || (|u_cordic.valid_q[6:0]) || (|u_ratio.valid_q[7:0])
+    || (ratio_valid && !ratio_part) |-> gate_enable);
+
 endmodule
diff -ru a/rtl/yushan_est.sv b/rtl/yushan_est.sv
--- a/rtl/yushan_est.sv	2026-12-24 03:40:00.225214648 +0000
+++ b/rtl/yushan_est.sv	2026-12-24 04:08:48.225653411 +0000
@@ -298,44 +298,49 @@
   end
 
   sram_256x256 u_sample_ram_0 (
-    .clk   (clk),
-    .ce    (sample_ce[0]),
-    .we    (ingest_we),
-    .addr  (sample_addr[0]),
-    .wdata (ingest_wdata[0]),
-    .rdata (sample_rdata[0])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (sample_ce[0]),
+    .we      (ingest_we),
+    .addr    (sample_addr[0]),
+    .wdata   (ingest_wdata[0]),
+    .rdata   (sample_rdata[0])
   );
 
   sram_256x256 u_sample_ram_1 (
-    .clk   (clk),
-    .ce    (sample_ce[1]),
-    .we    (ingest_we),
-    .addr  (sample_addr[1]),
-    .wdata (ingest_wdata[1]),
-    .rdata (sample_rdata[1])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (sample_ce[1]),
+    .we      (ingest_we),
+    .addr    (sample_addr[1]),
+    .wdata   (ingest_wdata[1]),
+    .rdata   (sample_rdata[1])
   );
 
   sram_256x256 u_sample_ram_2 (
-    .clk   (clk),
-    .ce    (sample_ce[2]),
-    .we    (ingest_we),
-    .addr  (sample_addr[2]),
-    .wdata (ingest_wdata[2]),
-    .rdata (sample_rdata[2])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (sample_ce[2]),
+    .we      (ingest_we),
+    .addr    (sample_addr[2]),
+    .wdata   (ingest_wdata[2]),
+    .rdata   (sample_rdata[2])
   );
 
   sram_256x256 u_sample_ram_3 (
-    .clk   (clk),
-    .ce    (sample_ce[3]),
-    .we    (ingest_we),
-    .addr  (sample_addr[3]),
-    .wdata (ingest_wdata[3]),
-    .rdata (sample_rdata[3])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (sample_ce[3]),
+    .we      (ingest_we),
+    .addr    (sample_addr[3]),
+    .wdata   (ingest_wdata[3]),
+    .rdata   (sample_rdata[3])
   );
 
   image_comp u_image_comp (
     .clk          (clk),
     .rst          (rst),
+    .test_mode    (test_mode),
     .s1_valid     (s1_valid),
     .s1_y         (s1_y),
     .s1_ym        (s1_ym),
@@ -496,39 +501,43 @@
   end
 
   sram_256x256 u_chan_ram_0 (
-    .clk   (clk),
-    .ce    (chan_ce[0]),
-    .we    (chan_we[0]),
-    .addr  (chan_addr[0]),
-    .wdata (chan_wdata[0]),
-    .rdata (stream_rdata[0])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (chan_ce[0]),
+    .we      (chan_we[0]),
+    .addr    (chan_addr[0]),
+    .wdata   (chan_wdata[0]),
+    .rdata   (stream_rdata[0])
   );
 
   sram_256x256 u_chan_ram_1 (
-    .clk   (clk),
-    .ce    (chan_ce[1]),
-    .we    (chan_we[1]),
-    .addr  (chan_addr[1]),
-    .wdata (chan_wdata[1]),
-    .rdata (stream_rdata[1])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (chan_ce[1]),
+    .we      (chan_we[1]),
+    .addr    (chan_addr[1]),
+    .wdata   (chan_wdata[1]),
+    .rdata   (stream_rdata[1])
   );
 
   sram_256x256 u_chan_ram_2 (
-    .clk   (clk),
-    .ce    (chan_ce[2]),
-    .we    (chan_we[2]),
-    .addr  (chan_addr[2]),
-    .wdata (chan_wdata[2]),
-    .rdata (stream_rdata[2])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (chan_ce[2]),
+    .we      (chan_we[2]),
+    .addr    (chan_addr[2]),
+    .wdata   (chan_wdata[2]),
+    .rdata   (stream_rdata[2])
   );
 
   sram_256x256 u_chan_ram_3 (
-    .clk   (clk),
-    .ce    (chan_ce[3]),
-    .we    (chan_we[3]),
-    .addr  (chan_addr[3]),
-    .wdata (chan_wdata[3]),
-    .rdata (stream_rdata[3])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (chan_ce[3]),
+    .we      (chan_we[3]),
+    .addr    (chan_addr[3]),
+    .wdata   (chan_wdata[3]),
+    .rdata   (stream_rdata[3])
   );
 
   // Residual RAM: the residual estimator writes, the estimate stream reads
@@ -539,12 +548,13 @@
   assign resid_ram_addr = resid_we ? resid_addr : stream_addr;
 
   sram_256x256 u_resid_ram (
-    .clk   (clk),
-    .ce    (resid_ce),
-    .we    (resid_we),
-    .addr  (resid_ram_addr),
-    .wdata (resid_wdata),
-    .rdata (stream_rdata[4])
+    .clk     (clk),
+    .test_en (test_mode),
+    .ce      (resid_ce),
+    .we      (resid_we),
+    .addr    (resid_ram_addr),
+    .wdata   (resid_wdata),
+    .rdata   (stream_rdata[4])
   );
 
   // --------------------------------------------------------------------------
@@ -554,6 +564,7 @@
   update_unit u_update_unit (
     .clk            (clk),
     .rst            (rst),
+    .test_mode      (test_mode),
     .frame_start    (frame_start),
     .image_init     (image_init),
     .start          (update_start),
@@ -584,6 +595,7 @@
   est_stream u_est_stream (
     .clk       (clk),
     .rst       (rst),
+    .test_mode (test_mode),
     .start     (readout_start),
     .users     (readout_users),
     .done      (readout_done),
@@ -716,8 +728,10 @@
   // aborted in the first cycle after an abort, when the activity of the lanes
   // and the residual estimator has fallen. A lane's gate enable must be low
   // 12 cycles after issue_last, when the last sample has loaded its edge-12
+  // registers, and image compensation's 6 cycles after, past its edge-6
   // registers. The residual estimator's must be low once its 31 cycles of
   // drain have run out.
+  localparam int IMAGE_DRAIN_ISSUE = 6;
   localparam int LANE_DRAIN_ISSUE  = 12;
   localparam int RESID_DRAIN_ISSUE = 32;
   localparam int RESID_DRAIN_ABORT = 31;
@@ -727,6 +741,9 @@
       $past(issue_last, LANE_DRAIN_ISSUE) |-> !g_lane[lane].u_user_lane.gate_enable);
   end
 
+  a_image_gate_drained : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    $past(issue_last, IMAGE_DRAIN_ISSUE) |-> !u_image_comp.gate_enable);
+
   a_resid_gate_drained : assert property (@(posedge clk) disable iff (rst || !checks_on)
     $past(issue_last, RESID_DRAIN_ISSUE) |-> !u_resid_estimator.gate_enable);
 
@@ -758,4 +775,12 @@
       !busy && idle_cycles >= 5'(LANE_DRAIN_IDLE) |-> !g_lane[lane].u_user_lane.gate_enable);
   end
 
+  // After an abort the stage-1 bus carries samples up to the third idle cycle,
+  // and image compensation drains four cycles more. Its gate then opens only
+  // for a coefficient load, which the update unit can still make while idle.
+  localparam int IMAGE_DRAIN_IDLE = 7;
+
+  a_image_gate_idle : assert property (@(posedge clk) disable iff (rst || !checks_on)
+    !busy && idle_cycles >= 5'(IMAGE_DRAIN_IDLE) && !beta_load |-> !u_image_comp.gate_enable);
+
 endmodule
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv	2026-12-24 03:40:00.247388194 +0000
+++ b/tb/yushan_est_tb.sv	2026-12-24 03:40:05.283245890 +0000
@@ -835,8 +835,8 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    // The 1.125 GHz grade reads GRADE 1 in bits 7 to 4
-    return {16'h5945, 8'h12, 4'd1, 2'd0, 2'(case_lanes)};
+    // Release 1.3 of the 1.125 GHz grade
+    return {16'h5945, 8'h13, 4'd1, 2'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
