diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -73,7 +73,7 @@
   // Version: major release in bits 15 to 12, minor release in bits 11 to 8.
   // Grade in bits 7 to 4: 0 for 1.0625 GHz, 1 for 1.125 GHz.
   localparam logic [3:0]  GRADE    = 4'd1;
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h13, GRADE, 2'd0, 2'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h14, GRADE, 2'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv
+++ b/tb/yushan_est_tb.sv
@@ -835,8 +835,8 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    // Release 1.3 of the 1.125 GHz grade
-    return {16'h5945, 8'h13, 4'd1, 2'd0, 2'(case_lanes)};
+    // Release 1.4 of the 1.125 GHz grade
+    return {16'h5945, 8'h14, 4'd1, 2'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
