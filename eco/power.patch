diff -ru a/rtl/xte_interp.sv b/rtl/xte_interp.sv
--- a/rtl/xte_interp.sv
+++ b/rtl/xte_interp.sv
@@ -63,6 +63,37 @@
     .gated_clk (gated_clk)
   );
 
+  // Register groups that load far less often than the unit is clocked get
+  // gates of their own behind the unit gate. Each enable covers every cycle
+  // in which a register of its group can load.
+  logic       result_clk;
+  logic       derotate_clk;
+  logic       step_clk;
+  logic [1:0] result_wait;
+  logic       derotate_enable;
+  logic       issue_load;
+
+  xte_clock_gate u_result_gate (
+    .clk       (gated_clk),
+    .enable    (result_wait[1] | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (result_clk)
+  );
+
+  xte_clock_gate u_derotate_gate (
+    .clk       (gated_clk),
+    .enable    (derotate_enable | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (derotate_clk)
+  );
+
+  xte_clock_gate u_step_gate (
+    .clk       (gated_clk),
+    .enable    (issue_load | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (step_clk)
+  );
+
   // ---------------------------------------------------------------------------
   // Fetch sequence: result word, A(0), A(1), then one read a gap
   // ---------------------------------------------------------------------------
@@ -72,7 +103,6 @@
   logic [5:0]       paths_started;
   logic [4:0]       path;
   logic [5:0]       read_tone;
-  logic [1:0]       result_wait;
   logic             in_flight;
   logic             slot_valid;
   logic             last_pair;
@@ -152,15 +182,19 @@
 
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      result_wait     <= '0;
-      delay           <= '0;
-      path_phase_step <= '0;
+      result_wait <= '0;
     end else begin
       result_wait <= {result_wait[0], result_request & result_grant};
-      if (result_wait[1]) begin
-        delay           <= result_read_data[RESULT_DELAY_LSB +: 6];
-        path_phase_step <= result_read_data[RESULT_PHASE_LSB +: PHASE_WIDTH];
-      end
+    end
+  end
+
+  always_ff @(posedge result_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      delay           <= '0;
+      path_phase_step <= '0;
+    end else if (result_wait[1]) begin
+      delay           <= result_read_data[RESULT_DELAY_LSB +: 6];
+      path_phase_step <= result_read_data[RESULT_PHASE_LSB +: PHASE_WIDTH];
     end
   end
 
@@ -199,7 +233,7 @@
   end
 
   // Reads come in tone order, so the index steps by the delay
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       index <= '0;
     end else if (stage_valid[1]) begin
@@ -241,7 +275,7 @@
   // The bank holds the word for this one cycle only.
   assign data_word = bank_read_data[tag_bank[2]];
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       data_re    <= '0;
       data_im    <= '0;
@@ -278,7 +312,7 @@
   logic signed [DEROTATED_WIDTH-1:0] derotated_re;
   logic signed [DEROTATED_WIDTH-1:0] derotated_im;
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       derotating     <= 1'b0;
       derotate_count <= '0;
@@ -293,7 +327,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       operand_value   <= '0;
       operand_twiddle <= '0;
@@ -303,7 +337,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       product <= '0;
     end else if (derotating & (derotate_count != 3'd0) & (derotate_count <= 3'd4)) begin
@@ -311,7 +345,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
     if (!reset_n) begin
       real_sum <= '0;
       imag_sum <= '0;
@@ -334,7 +368,6 @@
   // Next gap: base B(k) and step B(k+1) - B(k)
   // ---------------------------------------------------------------------------
 
-  logic                              issue_load;
   logic                              issue_add;
   logic                              slot_first;
   logic signed [DEROTATED_WIDTH-1:0] slot_base_re;
@@ -349,39 +382,46 @@
   assign new_value = derotating & (derotate_count == 3'd6);
   assign new_pair  = new_value & ~value_zero;
 
+  assign derotate_enable = stage_valid[1] | stage_valid[2] | derotating | last_pair;
+
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
+      slot_valid <= 1'b0;
+    end else if (job_start) begin
+      slot_valid <= 1'b0;
+    end else if (new_pair | last_pair) begin
+      slot_valid <= 1'b1;
+    end else if (issue_load) begin
+      slot_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge derotate_clk or negedge reset_n) begin
+    if (!reset_n) begin
       held_re      <= '0;
       held_im      <= '0;
-      slot_valid   <= 1'b0;
       slot_first   <= 1'b0;
       slot_base_re <= '0;
       slot_base_im <= '0;
       slot_step_re <= '0;
       slot_step_im <= '0;
-    end else if (job_start) begin
-      slot_valid <= 1'b0;
-    end else begin
+    end else if (!job_start) begin
       if (new_value) begin
         held_re <= derotated_re;
         held_im <= derotated_im;
       end
       if (new_pair) begin
-        slot_valid   <= 1'b1;
         slot_first   <= value_one;
         slot_base_re <= held_re;
         slot_base_im <= held_im;
         slot_step_re <= STEP_WIDTH'(derotated_re) - STEP_WIDTH'(held_re);
         slot_step_im <= STEP_WIDTH'(derotated_im) - STEP_WIDTH'(held_im);
       end else if (last_pair) begin
-        slot_valid   <= 1'b1;
         slot_first   <= 1'b0;
         slot_base_re <= held_re;
         slot_base_im <= held_im;
         slot_step_re <= '0;
         slot_step_im <= '0;
-      end else if (issue_load) begin
-        slot_valid <= 1'b0;
       end
     end
   end
@@ -405,26 +445,34 @@
     if (!reset_n) begin
       value_re <= '0;
       value_im <= '0;
-      step_re  <= '0;
-      step_im  <= '0;
     end else if (issue_load) begin
       value_re <= {slot_base_re, 6'd0};
       value_im <= {slot_base_im, 6'd0};
-      step_re  <= slot_step_re;
-      step_im  <= slot_step_im;
     end else if (issue_add) begin
       value_re <= value_re + VALUE_WIDTH'(step_re);
       value_im <= value_im + VALUE_WIDTH'(step_im);
     end
   end
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge step_clk or negedge reset_n) begin
     if (!reset_n) begin
-      phase      <= '0;
+      step_re    <= '0;
+      step_im    <= '0;
       phase_step <= '0;
+    end else if (issue_load) begin
+      step_re <= slot_step_re;
+      step_im <= slot_step_im;
+      if (slot_first) begin
+        phase_step <= path_phase_step;
+      end
+    end
+  end
+
+  always_ff @(posedge gated_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      phase <= '0;
     end else if (issue_load & slot_first) begin
-      phase      <= '0;
-      phase_step <= path_phase_step;
+      phase <= '0;
     end else if (issue_load | issue_add) begin
       phase <= phase + phase_step;
     end
diff -ru a/rtl/xte_outstage.sv b/rtl/xte_outstage.sv
--- a/rtl/xte_outstage.sv
+++ b/rtl/xte_outstage.sv
@@ -83,19 +83,11 @@
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
       pair_half  <= 1'b0;
-      pair_first <= '0;
       pair_valid <= 1'b0;
-      pair_word  <= '0;
     end else begin
       if (coefficient_valid) begin
         pair_half <= ~pair_half;
       end
-      if (coefficient_valid && !pair_half) begin
-        pair_first <= coefficient;
-      end
-      if (coefficient_valid && pair_half) begin
-        pair_word <= {coefficient, pair_first};
-      end
       if (coefficient_valid && pair_half) begin
         pair_valid <= 1'b1;
       end else if (write_now) begin
@@ -104,6 +96,40 @@
     end
   end
 
+  // Each half of a pair loads in every other coefficient, behind a gate of its own
+  logic first_clk;
+  logic word_clk;
+
+  xte_clock_gate u_first_gate (
+    .clk       (gated_clk),
+    .enable    ((coefficient_valid & ~pair_half) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (first_clk)
+  );
+
+  xte_clock_gate u_word_gate (
+    .clk       (gated_clk),
+    .enable    ((coefficient_valid & pair_half) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge first_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      pair_first <= '0;
+    end else if (coefficient_valid && !pair_half) begin
+      pair_first <= coefficient;
+    end
+  end
+
+  always_ff @(posedge word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      pair_word <= '0;
+    end else if (coefficient_valid && pair_half) begin
+      pair_word <= {coefficient, pair_first};
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Queue of 512 words over the two buffers
   // ---------------------------------------------------------------------------
@@ -239,19 +265,40 @@
   assign split_push = (prefetch_count != 2'd0) & (skid_count != 2'd2);
   assign word_pop   = split_push & split_half;
 
+  // Each prefetch entry is clocked only when it is written
+  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = capture_valid & (prefetch_write_index == 2'(entry));
+
+    xte_clock_gate u_gate (
+      .clk       (gated_clk),
+      .enable    (entry_write | ~reset_n),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    logic [WORD_WIDTH-1:0] entry_word;
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        entry_word <= '0;
+      end else if (entry_write) begin
+        entry_word <= capture_select ? capture1 : capture0;
+      end
+    end
+
+    assign prefetch[entry] = entry_word;
+  end
+
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      prefetch             <= '0;
       prefetch_write_index <= '0;
       prefetch_read_index  <= '0;
       prefetch_count       <= '0;
       split_half           <= 1'b0;
     end else begin
-      for (int i = 0; i < PREFETCH_DEPTH; i++) begin
-        if (capture_valid && prefetch_write_index == 2'(i)) begin
-          prefetch[i] <= capture_select ? capture1 : capture0;
-        end
-      end
       if (capture_valid) begin
         prefetch_write_index <= prefetch_step(prefetch_write_index);
       end
@@ -328,17 +375,42 @@
   assign east_load   = (skid_count != 2'd0) & (~east_valid | east_ready);
   assign east_accept = east_valid & east_ready;
 
+  // Each skid entry is clocked only when it is written
+  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = split_push & (skid_write_index == 1'(entry));
+
+    xte_clock_gate u_gate (
+      .clk       (gated_clk),
+      .enable    (entry_write | ~reset_n),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    logic [ENTRY_WIDTH-1:0] entry_value;
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        entry_value <= '0;
+      end else if (entry_write) begin
+        entry_value <= {job_final, tone_last, path, tone,
+                        split_half ? head[WORD_WIDTH-1:WORD_WIDTH/2] : head[WORD_WIDTH/2-1:0]};
+      end
+    end
+
+    assign skid[entry] = entry_value;
+  end
+
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      skid             <= '0;
       skid_write_index <= 1'b0;
       skid_read_index  <= 1'b0;
       skid_count       <= '0;
     end else begin
       if (split_push) begin
-        skid[skid_write_index] <= {job_final, tone_last, path, tone,
-                                   split_half ? head[WORD_WIDTH-1:WORD_WIDTH/2] : head[WORD_WIDTH/2-1:0]};
-        skid_write_index       <= ~skid_write_index;
+        skid_write_index <= ~skid_write_index;
       end
       if (east_load) begin
         skid_read_index <= ~skid_read_index;
diff -ru a/rtl/xte_search.sv b/rtl/xte_search.sv
--- a/rtl/xte_search.sv
+++ b/rtl/xte_search.sv
@@ -160,7 +160,16 @@
   // Lanes
   // ---------------------------------------------------------------------------
 
+  // Scores load once a pass, so they have a gate of their own
   logic [SCORE_WIDTH-1:0] lane_score [LANES];
+  logic                   score_clk;
+
+  xte_clock_gate u_score_gate (
+    .clk       (gated_clk),
+    .enable    ((stage_valid[STAGES] & stage_last[STAGES]) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (score_clk)
+  );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [5:0] candidate;
@@ -169,6 +178,7 @@
 
     xte_search_lane u_lane (
       .clk             (gated_clk),
+      .score_clk       (score_clk),
       .reset_n         (reset_n),
       .index_enable    (stage_valid[1]),
       .index_clear     (stage_first[1]),
@@ -220,7 +230,35 @@
   assign compare_take      = compare_active & ~compare_candidate[6]
                            & ((compare_first_pass & (compare_lane == '0)) | (compare_score > best_score));
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  // Pass details, best candidate and result word each load a few times a
+  // pass, behind gates of their own. The pass gate opens on the last tone
+  // of a pass whether or not its read is granted yet.
+  logic pass_clk;
+  logic best_clk;
+  logic result_clk;
+
+  xte_clock_gate u_pass_gate (
+    .clk       (gated_clk),
+    .enable    ((tone == 5'd31) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (pass_clk)
+  );
+
+  xte_clock_gate u_best_gate (
+    .clk       (gated_clk),
+    .enable    (compare_active | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (best_clk)
+  );
+
+  xte_clock_gate u_result_gate (
+    .clk       (gated_clk),
+    .enable    (write_prepare | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (result_clk)
+  );
+
+  always_ff @(posedge pass_clk or negedge reset_n) begin
     if (!reset_n) begin
       compare_base       <= '0;
       compare_path       <= '0;
@@ -254,7 +292,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge best_clk or negedge reset_n) begin
     if (!reset_n) begin
       best_score <= '0;
       best_delay <= '0;
@@ -272,18 +310,22 @@
 
   assign negated_delay = 12'd0 - 12'(best_delay);
 
-  always_ff @(posedge gated_clk or negedge reset_n) begin
+  always_ff @(posedge result_clk or negedge reset_n) begin
     if (!reset_n) begin
-      result_write         <= 1'b0;
       result_write_address <= '0;
       result_write_data    <= '0;
-      paths_searched       <= '0;
+    end else if (write_prepare) begin
+      result_write_address <= {1'b0, compare_path};
+      result_write_data    <= {8'd0, negated_delay, 6'd0, best_score, best_delay};
+    end
+  end
+
+  always_ff @(posedge gated_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      result_write   <= 1'b0;
+      paths_searched <= '0;
     end else begin
       result_write <= write_prepare;
-      if (write_prepare) begin
-        result_write_address <= {1'b0, compare_path};
-        result_write_data    <= {8'd0, negated_delay, 6'd0, best_score, best_delay};
-      end
       if (job_start) begin
         paths_searched <= '0;
       end else if (result_write) begin
diff -ru a/rtl/xte_search_lane.sv b/rtl/xte_search_lane.sv
--- a/rtl/xte_search_lane.sv
+++ b/rtl/xte_search_lane.sv
@@ -6,6 +6,7 @@
   import xte_pkg::*;
 (
   input  logic                        clk,
+  input  logic                        score_clk,
   input  logic                        reset_n,
 
   input  logic                        index_enable,
@@ -178,7 +179,7 @@
   assign inverted_im = sum_im ^ {SUM_WIDTH{negative_im}};
   assign correction  = {negative_re & negative_im, negative_re ^ negative_im};
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge score_clk or negedge reset_n) begin
     if (!reset_n) begin
       score <= '0;
     end else if (score_enable) begin
diff -ru a/rtl/xte_sram_256x48.sv b/rtl/xte_sram_256x48.sv
--- a/rtl/xte_sram_256x48.sv
+++ b/rtl/xte_sram_256x48.sv
@@ -16,7 +16,7 @@
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
     .A_WEN       (write),
-    .A_REN       (~write),
+    .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
diff -ru a/rtl/xte_sram_256x64.sv b/rtl/xte_sram_256x64.sv
--- a/rtl/xte_sram_256x64.sv
+++ b/rtl/xte_sram_256x64.sv
@@ -16,7 +16,7 @@
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
     .A_WEN       (write),
-    .A_REN       (~write),
+    .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
diff -ru a/rtl/xte_sram_64x64.sv b/rtl/xte_sram_64x64.sv
--- a/rtl/xte_sram_64x64.sv
+++ b/rtl/xte_sram_64x64.sv
@@ -16,7 +16,7 @@
     .A_CLK       (clk),
     .A_MEN       (enable & ~scan_en),
     .A_WEN       (write),
-    .A_REN       (~write),
+    .A_REN       (enable & ~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
     .A_DLY       (1'b1),
