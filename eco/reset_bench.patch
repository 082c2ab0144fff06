diff -u a/tb/xte_tb.sv b/tb/xte_tb.sv
--- a/tb/xte_tb.sv
+++ b/tb/xte_tb.sv
@@ -1612,6 +1612,251 @@
     command(CMD_START_EST);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // CTRL access against a core reset
+  // ---------------------------------------------------------------------------
+  // Each trial drives one CTRL access on the pins itself, because the engines
+  // cannot hold a response ready low through a reset. core_rst_n falls 0.5 ns
+  // after a core_clk edge counted from the edge that offers the access or from
+  // the one that accepts it, and is released RESET_CYCLES later.
+  localparam real FALL_DELAY   = 0.5;
+  localparam int  TRIAL_SETTLE = 64;   // core_clk cycles watched after the release
+  localparam int  TRIAL_CHECKS = 9;
+  localparam int  TRIAL_GROUPS = 6;
+
+  localparam int  MISS_READY    = 0;
+  localparam int  MISS_IN_RESET = 1;
+  localparam int  MISS_NOT      = 2;
+  localparam int  MISS_LATE     = 3;
+  localparam int  MISS_COUNT    = 4;
+  localparam int  MISS_RESPONSE = 5;
+  localparam int  MISS_DATA     = 6;
+  localparam int  MISS_HELD     = 7;
+  localparam int  MISS_CTRL     = 8;
+
+  string       trial_checks [0:TRIAL_CHECKS-1] = '{"ready high", "taken in reset", "not taken", "taken late",
+                                                   "response count", "wrong response", "wrong data", "not held",
+                                                   "CTRL after release"};
+  string       trial_groups [0:TRIAL_GROUPS-1] = '{"reset after offer, write", "reset after offer, read",
+                                                   "reset after accept, write", "reset after accept, read",
+                                                   "reset after accept, write, bready low",
+                                                   "reset after accept, read, rready low"};
+  int          trial_misses [0:TRIAL_CHECKS-1];
+  string       trial_first  [0:TRIAL_CHECKS-1];
+  int          trial_count = 0;
+  int          trial_delay;
+
+  bit          trial_write;
+  bit          trial_hold;
+  bit          trial_released;
+  bit          trial_presented;
+  bit          trial_dropped;
+  longint      trial_accept;
+  longint      trial_fall;
+  longint      trial_release;
+  int          trial_ready_high;
+  int          trial_responses;
+  int          trial_other;
+  logic [33:0] trial_held;
+  logic [33:0] trial_response;
+
+  function automatic void trial_miss(input int check, input string detail);
+    if (trial_misses[check] == 0) trial_first[check] = $sformatf("+%0d, %s", trial_delay, detail);
+    trial_misses[check]++;
+  endfunction
+
+  function automatic void trial_verdict(input string group);
+    bit clean;
+    clean = 1;
+    for (int check = 0; check < TRIAL_CHECKS; check++) begin
+      if (trial_misses[check] != 0) begin
+        fail($sformatf("%s: %s in %0d of %0d trials, first fall %s", group, trial_checks[check],
+                       trial_misses[check], trial_count, trial_first[check]));
+        clean = 0;
+      end
+      trial_misses[check] = 0;
+    end
+    if (clean) note($sformatf("%s: right in %0d trials", group, trial_count));
+    trial_count = 0;
+  endfunction
+
+  // Offer on the current edge, then sample until the trial is over
+  task automatic trial_drive(input logic [31:0] value);
+    bit          address_taken;
+    bit          data_taken;
+    bit          address_now;
+    bit          data_now;
+    bit          valid;
+    logic [33:0] response;
+
+    #(DRIVE_DELAY);
+    address_taken = 0;
+    data_taken    = !trial_write;
+    if (trial_write) begin
+      s_axi_awaddr  = ADDR_CTRL;
+      s_axi_wdata   = value;
+      s_axi_wstrb   = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid  = 1'b1;
+      s_axi_bready  = !trial_hold;
+    end else begin
+      s_axi_araddr  = ADDR_CTRL;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready  = !trial_hold;
+    end
+
+    while (!trial_released || cycle < trial_release + TRIAL_SETTLE) begin
+      axi_sample();
+      if (core_rst_n !== 1'b1 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
+        trial_ready_high++;
+
+      // Address and data
+      if (trial_write) begin
+        address_now = s_axi_awvalid && s_axi_awready === 1'b1;
+        data_now    = s_axi_wvalid && s_axi_wready === 1'b1;
+      end else begin
+        address_now = s_axi_arvalid && s_axi_arready === 1'b1;
+        data_now    = 0;
+      end
+      if (address_now) address_taken = 1;
+      if (data_now)    data_taken = 1;
+      if ((address_now || data_now) && address_taken && data_taken) trial_accept = cycle;
+
+      // Responses, the one presented at the fall held until taken
+      valid    = trial_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
+      response = trial_write ? {s_axi_bresp, 32'd0} : {s_axi_rresp, s_axi_rdata};
+      if (trial_presented && trial_responses == 0 && (!valid || response !== trial_held))
+        trial_dropped = 1;
+      if (valid && (trial_write ? s_axi_bready : s_axi_rready)) begin
+        if (trial_responses == 0) trial_response = response;
+        trial_responses++;
+      end
+      if ((trial_write ? s_axi_rvalid : s_axi_bvalid) === 1'b1)
+        trial_other++;
+
+      axi_edge();
+      if (address_now) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (data_now) s_axi_wvalid = 1'b0;
+      if (trial_released) begin
+        s_axi_bready = trial_write;
+        s_axi_rready = !trial_write;
+      end
+    end
+
+    // A response still presented is one too many
+    if ((trial_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1) trial_responses++;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready  = 1'b0;
+    s_axi_rready  = 1'b0;
+  endtask
+
+  // Fall after the offer edge, or after the accepting edge
+  task automatic trial_reset(input bit from_accept);
+    int waited;
+    waited = 0;
+    while (from_accept && trial_accept < 0 && waited < TRIAL_SETTLE) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    repeat (trial_delay) @(posedge core_clk);
+    #(FALL_DELAY);
+    trial_presented = trial_responses != 0 || (trial_write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
+    trial_held      = trial_write ? {s_axi_bresp, 32'd0} : {s_axi_rresp, s_axi_rdata};
+    core_rst_n = 1'b0;
+    trial_fall = cycle;
+    shadow_reset();
+    core_cycles(RESET_CYCLES);
+    core_edge();
+    core_rst_n     = 1'b1;
+    trial_release  = cycle;
+    trial_released = 1;
+  endtask
+
+  task automatic reset_trial(input int group);
+    logic [31:0] ctrl_before;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  expected_response;
+    logic [31:0] expected_data;
+    logic [31:0] expected_ctrl;
+    bit          in_flight;
+
+    ctrl_before = 32'h0000_2A00 | 32'(trial_delay);
+    value       = 32'h0000_3500 | 32'(trial_delay);
+    write_register(ADDR_CTRL, ctrl_before);
+    trial_write      = !group[0];
+    trial_hold       = group >= 4;
+    trial_released   = 0;
+    trial_presented  = 0;
+    trial_dropped    = 0;
+    trial_accept     = -1;
+    trial_fall       = -1;
+    trial_release    = -1;
+    trial_ready_high = 0;
+    trial_responses  = 0;
+    trial_other      = 0;
+    trial_response   = 'x;
+    @(posedge axi_clk);
+    fork
+      trial_drive(value);
+      trial_reset(group >= 2);
+    join
+    trial_count++;
+
+    // Ready outputs and acceptance
+    in_flight = trial_accept >= 0 && trial_accept < trial_fall;
+    if (trial_ready_high != 0)
+      trial_miss(MISS_READY, $sformatf("samples in reset with a ready high: %0d", trial_ready_high));
+    if (trial_accept < 0)
+      trial_miss(MISS_NOT, "no acceptance");
+    else if (!in_flight && trial_accept < trial_release)
+      trial_miss(MISS_IN_RESET, $sformatf("%0d cycles after the fall", trial_accept + 1 - trial_fall));
+    else if (!in_flight && trial_accept - trial_release > CORE_ACCEPT)
+      trial_miss(MISS_LATE, $sformatf("%0d cycles after release", trial_accept - trial_release));
+
+    // One response: the one presented at the fall, SLVERR for an access in
+    // flight, or the access performed after the release
+    if (trial_responses != 1 || trial_other != 0)
+      trial_miss(MISS_COUNT, $sformatf("%0d on its channel, %0d samples on the other", trial_responses, trial_other));
+    if (in_flight && trial_presented) begin
+      expected_response = RESP_OKAY;
+      expected_data     = trial_write ? 32'd0 : ctrl_before;
+    end else if (in_flight) begin
+      expected_response = RESP_SLVERR;
+      expected_data     = 32'd0;
+    end else begin
+      expected_response = RESP_OKAY;
+      expected_data     = trial_write ? 32'd0 : CTRL_RESET;
+    end
+    if (trial_responses != 0 && trial_response[33:32] !== expected_response)
+      trial_miss(MISS_RESPONSE, $sformatf("%b where %b was due", trial_response[33:32], expected_response));
+    if (trial_responses != 0 && !trial_write && trial_response[31:0] !== expected_data)
+      trial_miss(MISS_DATA, $sformatf("%08h where %08h was due", trial_response[31:0], expected_data));
+    if (trial_dropped)
+      trial_miss(MISS_HELD, "response changed before it was taken");
+
+    // CTRL back to its reset value, or written after the release
+    expected_ctrl = trial_write && !in_flight ? value : CTRL_RESET;
+    read_register(ADDR_CTRL, data);
+    if (data !== expected_ctrl)
+      trial_miss(MISS_CTRL, $sformatf("%08h where %08h was due", data, expected_ctrl));
+  endtask
+
+  // Falls 0 to 5 cycles after the offer and 0 to 8 after the acceptance
+  task automatic test_reset_access();
+    for (int group = 0; group < TRIAL_GROUPS; group++) begin
+      for (trial_delay = 0; trial_delay <= (group < 2 ? 5 : 8); trial_delay++)
+        reset_trial(group);
+      trial_verdict(trial_groups[group]);
+    end
+    write_register(ADDR_CTRL, CTRL_RESET);
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
 
@@ -1668,6 +1913,9 @@
     // Full case afterwards
     run_case("basic", 0);
 
+    // A CTRL access against a core reset at each offset
+    test_reset_access();
+
     // The overflow bit is kept through an axi reset, and the first read after
     // a core reset returns it clear
     edge_charge();
