diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-23 21:21:17.495205885 +0000
+++ b/rtl/axi_regs.sv	2026-12-23 21:21:21.036434675 +0000
@@ -70,8 +70,10 @@
   output logic [3:0][31:0]       image_init
 );
 
-  // Version: major release in bits 15 to 12, minor release in bits 11 to 8
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h12, 6'd0, 2'(NUM_LANES)};
+  // Version: major release in bits 15 to 12, minor release in bits 11 to 8.
+  // Grade in bits 7 to 4: 0 for 1.0625 GHz, 1 for 1.125 GHz.
+  localparam logic [3:0]  GRADE    = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h12, GRADE, 2'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv	2026-12-23 21:21:17.495867726 +0000
+++ b/tb/yushan_est_tb.sv	2026-12-23 21:21:21.037118107 +0000
@@ -835,7 +835,8 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    return {16'h5945, 8'h12, 6'd0, 2'(case_lanes)};
+    // The 1.125 GHz grade reads GRADE 1 in bits 7 to 4
+    return {16'h5945, 8'h12, 4'd1, 2'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
