--- a/rtl/xte.sv
+++ b/rtl/xte.sv
@@ -58,7 +58,10 @@
   logic core_running_axi;
   logic axi_running_late;
 
-  xte_reset_sync u_core_reset (
+  // The core takes the fall of core_rst_n on core_clk edges as well as its
+  // release, so that the clear of its registers, and with it the fall of
+  // west_ready and east_valid, starts from a core_clk edge.
+  xte_reset_sync #(.CLEAR_AT_ONCE(1'b0)) u_core_reset (
     .clk         (core_clk),
     .reset_in_n  (core_rst_n),
     .test_mode   (test_mode),
--- a/rtl/xte_reset_sync.sv
+++ b/rtl/xte_reset_sync.sv
@@ -2,7 +2,11 @@
 // xte_reset_sync.sv : reset synchronizer, bypassed in test mode
 // =============================================================================
 
-module xte_reset_sync (
+module xte_reset_sync #(
+  // 1: the output falls as soon as reset_in_n falls. 0: the fall, too, is
+  // taken through both stages on clk edges.
+  parameter bit CLEAR_AT_ONCE = 1'b1
+) (
   input  logic clk,
   input  logic reset_in_n,
   input  logic test_mode,
@@ -11,11 +15,17 @@
 
   logic [1:0] stages;
 
-  always_ff @(posedge clk or negedge reset_in_n) begin
-    if (!reset_in_n) begin
-      stages <= 2'b00;
-    end else begin
-      stages <= {stages[0], 1'b1};
+  if (CLEAR_AT_ONCE) begin : g_at_once
+    always_ff @(posedge clk or negedge reset_in_n) begin
+      if (!reset_in_n) begin
+        stages <= 2'b00;
+      end else begin
+        stages <= {stages[0], 1'b1};
+      end
+    end
+  end else begin : g_on_clock
+    always_ff @(posedge clk) begin
+      stages <= {stages[0], reset_in_n};
     end
   end
 
