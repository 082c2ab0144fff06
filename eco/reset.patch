--- a/rtl/xte.sv
+++ b/rtl/xte.sv
@@ -72,9 +72,13 @@
     .reset_out_n (axi_reset_n)
   );
 
-  // Each domain sees the other's reset through a plain synchronizer, and
-  // clears its own crossing registers only after a longer chain, by which
-  // time the other domain has stopped sampling them.
+  // The core side sees the AXI reset through a plain synchronizer. The AXI
+  // side sees the core reset as soon as core_rst_n falls and its release
+  // through two axi_clk stages, so that it accepts nothing and takes no
+  // acknowledge as an answer while the core is in reset. Its chain is not
+  // bypassed in test mode: its output is data, and its clear comes straight
+  // from the pin. Each domain clears its own crossing registers only after a
+  // longer chain, by which time the other domain has stopped sampling them.
   xte_sync #(.STAGES(2)) u_axi_seen (
     .clk      (core_clk),
     .data_in  (axi_rst_n),
@@ -87,10 +91,11 @@
     .data_out (core_running_late)
   );
 
-  xte_sync #(.STAGES(2)) u_core_seen (
-    .clk      (axi_clk),
-    .data_in  (core_rst_n),
-    .data_out (core_running_axi)
+  xte_reset_sync u_core_seen (
+    .clk         (axi_clk),
+    .reset_in_n  (core_rst_n),
+    .test_mode   (1'b0),
+    .reset_out_n (core_running_axi)
   );
 
   xte_sync #(.STAGES(3)) u_axi_late (
