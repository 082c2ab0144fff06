diff -ru a/rtl/xte_interp.sv b/rtl/xte_interp.sv
--- a/rtl/xte_interp.sv
+++ b/rtl/xte_interp.sv
@@ -69,9 +69,11 @@
   logic       result_clk;
   logic       derotate_clk;
   logic       step_clk;
+  logic       remaining_clk;
   logic [1:0] result_wait;
   logic       derotate_enable;
   logic       issue_load;
+  logic       path_select;
 
   xte_clock_gate u_result_gate (
     .clk       (gated_clk),
@@ -94,6 +96,13 @@
     .gated_clk (step_clk)
   );
 
+  xte_clock_gate u_remaining_gate (
+    .clk       (gated_clk),
+    .enable    (job_start | path_select | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (remaining_clk)
+  );
+
   // ---------------------------------------------------------------------------
   // Fetch sequence: result word, A(0), A(1), then one read a gap
   // ---------------------------------------------------------------------------
@@ -116,11 +125,12 @@
   assign bank_address   = {path[4:2], read_tone[4:0]};
   assign last_pair      = (fetch_state == FETCH_STREAM) & ~(|bank_request) & read_tone[5]
                         & ~slot_valid & ~in_flight;
+  assign path_select    = (fetch_state == FETCH_SELECT) & (paths_searched > paths_started)
+                        & ~slot_valid;
 
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
       fetch_state    <= FETCH_IDLE;
-      remaining      <= '0;
       paths_started  <= '0;
       path           <= '0;
       read_tone      <= '0;
@@ -128,7 +138,6 @@
       bank_request   <= '0;
     end else if (job_start) begin
       fetch_state    <= FETCH_SELECT;
-      remaining      <= job_mask;
       paths_started  <= '0;
       read_tone      <= '0;
       result_request <= 1'b0;
@@ -138,9 +147,8 @@
         FETCH_SELECT: begin
           if (remaining == '0) begin
             fetch_state <= FETCH_IDLE;
-          end else if ((paths_searched > paths_started) & ~slot_valid) begin
+          end else if (path_select) begin
             fetch_state    <= FETCH_RESULT;
-            remaining      <= remaining & (remaining - 1'b1);
             paths_started  <= paths_started + 1'b1;
             path           <= lowest_path(remaining);
             result_request <= 1'b1;
@@ -173,6 +181,16 @@
     end
   end
 
+  always_ff @(posedge remaining_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      remaining <= '0;
+    end else if (job_start) begin
+      remaining <= job_mask;
+    end else if (path_select) begin
+      remaining <= remaining & (remaining - 1'b1);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Result word capture
   // ---------------------------------------------------------------------------
diff -ru a/rtl/xte_outstage.sv b/rtl/xte_outstage.sv
--- a/rtl/xte_outstage.sv
+++ b/rtl/xte_outstage.sv
@@ -338,22 +338,39 @@
 
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      tone        <= '0;
-      path        <= '0;
-      later_paths <= '0;
+      tone <= '0;
+      path <= '0;
     end else if (job_start) begin
-      tone        <= '0;
-      path        <= lowest(job_mask);
-      later_paths <= job_mask & ~(PATHS'(1) << lowest(job_mask));
+      tone <= '0;
+      path <= lowest(job_mask);
     end else if (split_push) begin
       tone <= tone + 1'b1;
       if (tone_last) begin
-        path        <= lowest(later_paths);
-        later_paths <= later_paths & ~(PATHS'(1) << lowest(later_paths));
+        path <= lowest(later_paths);
       end
     end
   end
 
+  // Later paths load once a path, on its last tone, behind a gate of their own
+  logic later_clk;
+
+  xte_clock_gate u_later_gate (
+    .clk       (gated_clk),
+    .enable    (job_start | (split_push & tone_last) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (later_clk)
+  );
+
+  always_ff @(posedge later_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      later_paths <= '0;
+    end else if (job_start) begin
+      later_paths <= job_mask & ~(PATHS'(1) << lowest(job_mask));
+    end else if (split_push & tone_last) begin
+      later_paths <= later_paths & ~(PATHS'(1) << lowest(later_paths));
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Skid buffer and east register
   // ---------------------------------------------------------------------------
diff -ru a/rtl/xte_search.sv b/rtl/xte_search.sv
--- a/rtl/xte_search.sv
+++ b/rtl/xte_search.sv
@@ -76,27 +76,24 @@
 
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      reading   <= 1'b0;
-      remaining <= '0;
-      path      <= '0;
-      pass      <= '0;
-      base      <= '0;
-      tone      <= '0;
+      reading <= 1'b0;
+      path    <= '0;
+      pass    <= '0;
+      base    <= '0;
+      tone    <= '0;
     end else if (job_start) begin
-      reading   <= |job_mask;
-      remaining <= job_mask & (job_mask - 1'b1);
-      path      <= lowest_path(job_mask);
-      pass      <= '0;
-      base      <= '0;
-      tone      <= '0;
+      reading <= |job_mask;
+      path    <= lowest_path(job_mask);
+      pass    <= '0;
+      base    <= '0;
+      tone    <= '0;
     end else if (read_issued) begin
       tone <= tone + 1'b1;
       if (path_end) begin
-        reading   <= |remaining;
-        remaining <= remaining & (remaining - 1'b1);
-        path      <= lowest_path(remaining);
-        pass      <= '0;
-        base      <= '0;
+        reading <= |remaining;
+        path    <= lowest_path(remaining);
+        pass    <= '0;
+        base    <= '0;
       end else if (pass_end) begin
         pass <= pass + 1'b1;
         base <= base + 6'(LANES);
@@ -104,6 +101,27 @@
     end
   end
 
+  // Paths left to search load once a path, behind a gate of their own that
+  // opens on the path's last read whether or not that read is granted yet
+  logic remaining_clk;
+
+  xte_clock_gate u_remaining_gate (
+    .clk       (gated_clk),
+    .enable    (job_start | ((tone == 5'd31) & (pass == 6'(PASSES - 1))) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (remaining_clk)
+  );
+
+  always_ff @(posedge remaining_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      remaining <= '0;
+    end else if (job_start) begin
+      remaining <= job_mask & (job_mask - 1'b1);
+    end else if (path_end) begin
+      remaining <= remaining & (remaining - 1'b1);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read tags, stage n holding the read issued n cycles before
   // ---------------------------------------------------------------------------
diff -ru a/rtl/xte_sram_256x48.sv b/rtl/xte_sram_256x48.sv
--- a/rtl/xte_sram_256x48.sv
+++ b/rtl/xte_sram_256x48.sv
@@ -15,7 +15,7 @@
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
-    .A_WEN       (write),
+    .A_WEN       (enable & write),
     .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
diff -ru a/rtl/xte_sram_256x64.sv b/rtl/xte_sram_256x64.sv
--- a/rtl/xte_sram_256x64.sv
+++ b/rtl/xte_sram_256x64.sv
@@ -15,7 +15,7 @@
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
-    .A_WEN       (write),
+    .A_WEN       (enable & write),
     .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
diff -ru a/rtl/xte_sram_64x64.sv b/rtl/xte_sram_64x64.sv
--- a/rtl/xte_sram_64x64.sv
+++ b/rtl/xte_sram_64x64.sv
@@ -15,7 +15,7 @@
   RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
-    .A_WEN       (write),
+    .A_WEN       (enable & write),
     .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
