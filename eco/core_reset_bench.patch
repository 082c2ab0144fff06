--- a/tb/xte_tb.sv
+++ b/tb/xte_tb.sv
@@ -922,10 +922,25 @@
   bit          east_waiting = 0;
   logic [63:0] east_held;
 
+  // The stream outputs change only on a rising edge of core_clk, in a core
+  // reset as at any other time, since a neighbour samples them on that clock
+  realtime core_rise_time = -1.0;
+
+  always @(posedge core_clk)
+    core_rise_time = $realtime;
+
+  always @(west_ready or east_valid or east_data)
+    if (monitors_on && $realtime != core_rise_time)
+      fail($sformatf("stream outputs changed between core_clk edges, %0.3f ns after the last one",
+                     $realtime - core_rise_time));
+
+  // The core takes the fall of core_rst_n on the next core_clk edge and
+  // clears the ports on the one after, so that both may still transfer on
+  // those two edges and are low from the third.
   always @(negedge core_clk) begin
     if (monitors_on) begin
       if (core_rst_n !== 1'b1) begin
-        if (core_reset_samples > 0) begin
+        if (core_reset_samples > 1) begin
           if (west_ready !== 1'b0) fail("west_ready not low in core reset");
           if (east_valid !== 1'b0) fail("east_valid not low in core reset");
         end
