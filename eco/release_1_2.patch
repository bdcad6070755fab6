diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv	2026-12-23 15:01:29.067796533 +0000
+++ b/rtl/axi_regs.sv	2026-12-23 15:01:43.958941484 +0000
@@ -70,7 +70,8 @@
   output logic [3:0][31:0]       image_init
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h01, 6'd0, 2'(NUM_LANES)};
+  // Version: major release in bits 15 to 12, minor release in bits 11 to 8
+  localparam logic [31:0] ID_VALUE = {16'h5945, 8'h12, 6'd0, 2'(NUM_LANES)};
 
   // --------------------------------------------------------------------------
   // Status pulses held on clk
diff -ru a/tb/yushan_est_tb.sv b/tb/yushan_est_tb.sv
--- a/tb/yushan_est_tb.sv	2026-12-23 15:01:29.073714131 +0000
+++ b/tb/yushan_est_tb.sv	2026-12-23 15:01:43.958363221 +0000
@@ -835,7 +835,7 @@
   // The expected files hold for the lane count named on the first line
   // of the settings file, which the ID register must report.
   function automatic logic [31:0] id_value_expected();
-    return {16'h5945, 8'h01, 6'd0, 2'(case_lanes)};
+    return {16'h5945, 8'h12, 6'd0, 2'(case_lanes)};
   endfunction
 
   task automatic read_case_lanes(input string path);
@@ -2221,6 +2221,7 @@
     if (data !== 32'h0)
       fail($sformatf("register %h reads %h in the first access after the reset, expected 0", addr, data));
     axi_expect(addr, value, "write in the first access after the reset");
+    axi_expect(ADDR_ID, id_value_expected(), "ID after the reset");
     axi_expect(ADDR_CONTROL, 32'h3, "CONTROL after the reset");
     axi_expect(ADDR_STATUS, 32'h0, "STATUS after the reset", status_mask);
   endtask
