--- a/rtl/xte.sv
+++ b/rtl/xte.sv
@@ -52,6 +52,8 @@
   // ---------------------------------------------------------------------------
 
   logic core_reset_n;
+  logic core_taken_n;
+  logic east_offered;
   logic axi_reset_n;
   logic axi_running_core;
   logic core_running_late;
@@ -65,14 +67,16 @@
     .clk         (core_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (core_reset_n)
+    .reset_out_n (core_reset_n),
+    .taken_n     (core_taken_n)
   );
 
   xte_reset_sync u_axi_reset (
     .clk         (axi_clk),
     .reset_in_n  (axi_rst_n),
     .test_mode   (test_mode),
-    .reset_out_n (axi_reset_n)
+    .reset_out_n (axi_reset_n),
+    .taken_n     ()
   );
 
   // The core side sees the AXI reset through a plain synchronizer. The AXI
@@ -98,7 +102,8 @@
     .clk         (axi_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (1'b0),
-    .reset_out_n (core_running_axi)
+    .reset_out_n (core_running_axi),
+    .taken_n     ()
   );
 
   xte_sync #(.STAGES(3)) u_axi_late (
@@ -502,12 +507,19 @@
     .buffer1_address    (buffer1_address),
     .buffer1_write_data (buffer1_write_data),
     .buffer1_read_data  (buffer1_read_data),
-    .east_valid         (east_valid),
+    .east_valid         (east_offered),
     .east_ready         (east_ready),
     .east_data          (east_data),
     .job_end            (job_end)
   );
 
+  // The port is also held low by the core's synchronizer itself, so that it
+  // falls from the core_clk edge on which the core takes its reset within
+  // the east output budget at 150 MHz, where the clear of the stage's own
+  // flop through the reset tree cannot. The synchronizer's output is taken
+  // before the test-mode bypass, the earliest point of the reset.
+  assign east_valid = east_offered & core_taken_n;
+
   xte_sram_256x64 u_coeff0 (
     .clk        (core_clk),
     .scan_en    (scan_en),
--- a/rtl/xte_reset_sync.sv
+++ b/rtl/xte_reset_sync.sv
@@ -10,7 +10,9 @@
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
-  output logic reset_out_n
+  output logic reset_out_n,
+  // The second stage, not bypassed in test mode
+  output logic taken_n
 );
 
   logic [1:0] stages;
@@ -31,5 +33,6 @@
 
   // Scan tests drive the reset pin straight to the flops
   assign reset_out_n = test_mode ? reset_in_n : stages[1];
+  assign taken_n     = stages[1];
 
 endmodule
