--- a/rtl/xte.sv
+++ b/rtl/xte.sv
@@ -162,6 +162,7 @@
   logic                  event_acc_done;
   logic                  event_refused;
   logic                  event_dropped;
+  logic                  event_overflow;
   logic                  register_result_request;
   logic [5:0]            register_result_address;
   logic                  register_result_grant;
@@ -197,6 +198,7 @@
     .event_acc_done          (event_acc_done),
     .event_refused           (event_refused),
     .event_dropped           (event_dropped),
+    .event_overflow          (event_overflow),
     .result_request          (register_result_request),
     .result_address          (register_result_address),
     .result_grant            (register_result_grant),
@@ -288,6 +290,7 @@
     .window_open       (window_open),
     .window_closed     (window_closed),
     .event_dropped     (event_dropped),
+    .event_overflow    (event_overflow),
     .bank_request      (bank_ingest_request),
     .bank_write        (bank_ingest_write),
     .bank_address      (bank_ingest_address),
--- a/rtl/xte_ingest.sv
+++ b/rtl/xte_ingest.sv
@@ -27,6 +27,7 @@
   output logic                             window_open,
   output logic                             window_closed,
   output logic                             event_dropped,
+  output logic                             event_overflow,
 
   output logic [BANKS-1:0]                 bank_request,
   output logic [BANKS-1:0]                 bank_write,
@@ -316,6 +317,10 @@
   logic [BANKS-1:0][7:0]            write_address;
   logic [BANKS-1:0][BANK_WIDTH-1:0] write_data;
   logic [BANKS-1:0][BANK_WIDTH-1:0] total;
+  logic [BANKS-1:0][1:0]            both_positive;
+  logic [BANKS-1:0][1:0]            both_negative;
+  logic [BANKS-1:0][1:0]            write_both_positive;
+  logic [BANKS-1:0][1:0]            write_both_negative;
 
   // Chip -1 subtracts, as the inverted error plus a carry in
   always_comb begin
@@ -330,26 +335,57 @@
       carry     = ACC_WIDTH'(flight_negative[b]);
       total[b]  = {base[2*ACC_WIDTH-1:ACC_WIDTH] + addend_im + carry,
                    base[ACC_WIDTH-1:0] + addend_re + carry};
+
+      // Operand signs, for the overflow check on the written sum
+      both_positive[b][0] = ~base[ACC_WIDTH-1] & ~addend_re[ACC_WIDTH-1];
+      both_negative[b][0] = base[ACC_WIDTH-1] & addend_re[ACC_WIDTH-1];
+      both_positive[b][1] = ~base[2*ACC_WIDTH-1] & ~addend_im[ACC_WIDTH-1];
+      both_negative[b][1] = base[2*ACC_WIDTH-1] & addend_im[ACC_WIDTH-1];
     end
   end
 
   always_ff @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
-      write_valid   <= '0;
-      write_address <= '0;
-      write_data    <= '0;
+      write_valid         <= '0;
+      write_address       <= '0;
+      write_data          <= '0;
+      write_both_positive <= '0;
+      write_both_negative <= '0;
     end else begin
       for (int b = 0; b < BANKS; b++) begin
         write_valid[b] <= ~odd_cycle & flight_valid[b];
         if (!odd_cycle && flight_valid[b]) begin
-          write_address[b] <= flight_address[b];
-          write_data[b]    <= total[b];
+          write_address[b]       <= flight_address[b];
+          write_data[b]          <= total[b];
+          write_both_positive[b] <= both_positive[b];
+          write_both_negative[b] <= both_negative[b];
         end
       end
     end
   end
 
   // ---------------------------------------------------------------------------
+  // Overflow
+  // ---------------------------------------------------------------------------
+
+  // The sign of the sum is checked in the write cycle rather than in the add,
+  // which is the ingest's longest path. Operands of equal sign overflow when
+  // the wrapped sum has the other sign.
+  logic [BANKS-1:0] write_overflow;
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      write_overflow[b] = write_valid[b]
+                        & ((write_both_positive[b][0] & write_data[b][ACC_WIDTH-1])
+                         | (write_both_negative[b][0] & ~write_data[b][ACC_WIDTH-1])
+                         | (write_both_positive[b][1] & write_data[b][2*ACC_WIDTH-1])
+                         | (write_both_negative[b][1] & ~write_data[b][2*ACC_WIDTH-1]));
+    end
+  end
+
+  assign event_overflow = |write_overflow;
+
+  // ---------------------------------------------------------------------------
   // Bank requests
   // ---------------------------------------------------------------------------
 
--- a/rtl/xte_regfile.sv
+++ b/rtl/xte_regfile.sv
@@ -39,6 +39,7 @@
   input  logic                    event_acc_done,
   input  logic                    event_refused,
   input  logic                    event_dropped,
+  input  logic                    event_overflow,
 
   output logic                    result_request,
   output logic [5:0]              result_address,
@@ -314,26 +315,35 @@
   logic        status_done;
   logic        status_acc_done;
   logic        status_refused;
-  logic [2:0]  status_clear;
+  logic        status_overflow;
+  logic [3:0]  status_clear;
+  logic        clearing;
   logic [31:0] status_word;
   logic [15:0] dropped_count;
 
   // Write one to clear. An event in the same cycle wins.
-  assign status_clear = {3{status_write & access_strobe[1]}} & access_data[10:8];
+  assign status_clear = {4{status_write & access_strobe[1]}} & access_data[11:8];
+
+  // The clear engine zeroes the accumulators, so it also clears the overflow.
+  // The ingest is held while it runs, so no overflow can meet it.
+  assign clearing = state == STATE_CLEARING;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       status_done     <= 1'b0;
       status_acc_done <= 1'b0;
       status_refused  <= 1'b0;
+      status_overflow <= 1'b0;
     end else begin
       status_done     <= (status_done & ~status_clear[0]) | event_done;
       status_acc_done <= (status_acc_done & ~status_clear[1]) | event_acc_done;
       status_refused  <= (status_refused & ~status_clear[2]) | event_refused | command_refused;
+      status_overflow <= (status_overflow & ~status_clear[3] & ~clearing) | event_overflow;
     end
   end
 
-  assign status_word = {21'd0, status_refused, status_acc_done, status_done, 4'd0, pending, state};
+  assign status_word = {20'd0, status_overflow, status_refused, status_acc_done, status_done,
+                        4'd0, pending, state};
 
   // Any write clears the count, and a sample counted in the same cycle stays
   always_ff @(posedge clk or negedge reset_n) begin
