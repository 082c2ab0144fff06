diff -ruN a/rtl/xte_pkg.sv b/rtl/xte_pkg.sv
--- a/rtl/xte_pkg.sv
+++ b/rtl/xte_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDRESS_PILOT    = 12'h200;
   localparam logic [11:0] ADDRESS_RESULT   = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5854_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5854_4502;
 
   // Rotator
   localparam int ROTATOR_LATENCY = 5;
diff -ruN a/rtl/xte_regfile.sv b/rtl/xte_regfile.sv
--- a/rtl/xte_regfile.sv
+++ b/rtl/xte_regfile.sv
@@ -177,9 +177,10 @@
 
   logic        ctrl_clock;
   logic        irq_enable;
+  logic        acc_irq_enable;
   logic [31:0] ctrl_word;
 
-  assign ctrl_word = {15'd0, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};
+  assign ctrl_word = {14'd0, acc_irq_enable, irq_enable, 1'b0, acc_periods, 4'd0, out_shift};
 
   // Every word gate also opens while reset is low, so that the gated flops
   // see clock edges during reset. Two-state and gate-level simulation from a
@@ -193,9 +194,10 @@
 
   always_ff @(posedge ctrl_clock or negedge reset_n) begin
     if (!reset_n) begin
-      out_shift   <= '0;
-      acc_periods <= ACC_PERIODS_RESET;
-      irq_enable  <= 1'b0;
+      out_shift      <= '0;
+      acc_periods    <= ACC_PERIODS_RESET;
+      irq_enable     <= 1'b0;
+      acc_irq_enable <= 1'b0;
     end else begin
       if (access_strobe[0]) begin
         out_shift <= access_data[3:0];
@@ -204,7 +206,8 @@
         acc_periods <= access_data[14:8];
       end
       if (access_strobe[2]) begin
-        irq_enable <= access_data[16];
+        irq_enable     <= access_data[16];
+        acc_irq_enable <= access_data[17];
       end
     end
   end
@@ -451,7 +454,7 @@
     if (handshake_stop) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= status_done & irq_enable;
+      irq_level <= (status_done & irq_enable) | (status_acc_done & acc_irq_enable);
     end
   end
 
diff -ruN a/model/xte_model.py b/model/xte_model.py
--- a/model/xte_model.py
+++ b/model/xte_model.py
@@ -49,6 +49,8 @@
 ADDR_PILOT     = 0x200
 ADDR_RESULT    = 0x400
 
+ID_VALUE       = 0x5854_4502
+
 CHIP_PLUS      = 0b01
 CHIP_MINUS     = 0b10
 CHIP_ZERO      = 0b00
@@ -102,12 +104,13 @@
 # =============================================================================
 @dataclass
 class Config:
-    acc_periods: int = 1
-    out_shift:   int = 0
-    irq_enable:  bool = True
-    victim:      list = field(default_factory=lambda: [0] * PATHS)
-    enable:      list = field(default_factory=lambda: [False] * PATHS)
-    pilot_codes: list = field(default_factory=lambda: [[CHIP_ZERO] * PILOT_LENGTH for _ in range(PATHS)])
+    acc_periods:    int = 1
+    out_shift:      int = 0
+    irq_enable:     bool = True
+    acc_irq_enable: bool = False
+    victim:         list = field(default_factory=lambda: [0] * PATHS)
+    enable:         list = field(default_factory=lambda: [False] * PATHS)
+    pilot_codes:    list = field(default_factory=lambda: [[CHIP_ZERO] * PILOT_LENGTH for _ in range(PATHS)])
 
     def chip(self, path, index):
         return chip_value(self.pilot_codes[path][index % PILOT_LENGTH])
@@ -119,7 +122,12 @@
         check_unsigned(self.out_shift, 4, "out_shift")
         if not 1 <= self.acc_periods <= 127:
             raise ValueError(f"acc_periods {self.acc_periods} outside 1 to 127")
-        return self.out_shift | (self.acc_periods << 8) | (int(self.irq_enable) << 16)
+        return (self.out_shift | (self.acc_periods << 8) | (int(self.irq_enable) << 16)
+                | (int(self.acc_irq_enable) << 17))
+
+    def irq_level(self, done, acc_done):
+        """Interrupt level from the STATUS bits done and acc_done."""
+        return (done and self.irq_enable) or (acc_done and self.acc_irq_enable)
 
     def path_word(self, path):
         check_unsigned(self.victim[path], 5, "victim")
