// =============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, from X
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.27;
  localparam int  RESET_CYCLES   = 20;
  localparam int  CHECK_CYCLES   = 50;
  localparam int  OUTPUTS        = 8;

  localparam string NAMES [OUTPUTS] = '{
    "west_ready", "east_valid", "s_axi_awready", "s_axi_wready",
    "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "irq_done"
  };

  // Outputs that must also be low: no job, no access and no interrupt yet
  localparam logic [OUTPUTS-1:0] MUST_BE_LOW = 8'b1110_0010;

  logic core_clk   = 1'b0;
  logic axi_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n  = 1'b0;

  wire west_ready;
  wire east_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_arready;
  wire s_axi_bvalid;
  wire s_axi_rvalid;
  wire irq_done;

  int   unknown [OUTPUTS];
  int   high    [OUTPUTS];
  int   first_unknown [OUTPUTS];
  logic last    [OUTPUTS];

  // ---------------------------------------------------------------------------
  // Design with every input at its idle value
  // ---------------------------------------------------------------------------

  xte dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .west_valid    (1'b0),
    .west_ready    (west_ready),
    .west_data     (48'd0),
    .east_valid    (east_valid),
    .east_ready    (1'b1),
    .east_data     (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq_done      (irq_done)
  );

  wire [OUTPUTS-1:0] watched = {irq_done, s_axi_rvalid, s_axi_bvalid, s_axi_arready,
                                s_axi_wready, s_axi_awready, east_valid, west_ready};

  // ---------------------------------------------------------------------------
  // Clocks: axi_clk rises with every other core_clk rising edge
  // ---------------------------------------------------------------------------

  always begin
    #(CORE_PERIOD_NS / 2) core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD_NS / 2) core_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Reset, release and checks
  // ---------------------------------------------------------------------------

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index]       = 0;
      high[index]          = 0;
      first_unknown[index] = -1;
    end

    // Both resets are released together, half a core period after a rising
    // edge, so that no clock edge meets the release
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 2);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    // Outputs are read half a period before each rising edge
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(CORE_PERIOD_NS / 2);
      for (int index = 0; index < OUTPUTS; index++) begin
        last[index] = watched[index];
        if ($isunknown(watched[index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end else if (watched[index]) begin
          high[index]++;
        end
      end
    end

    begin
      automatic int failed = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        automatic bit bad = unknown[index] > 0 || (MUST_BE_LOW[index] && high[index] > 0);
        failed += bad;
        $display("output %s unknown %0d high %0d of %0d last %b first_unknown %0d %s",
                 NAMES[index], unknown[index], high[index], CHECK_CYCLES, last[index],
                 first_unknown[index], bad ? "FAIL" : "PASS");
      end
      if (failed == 0) begin
        $display("RESET XCHECK PASS");
      end else begin
        $display("RESET XCHECK FAIL");
        $error("%0d outputs unknown or high after reset", failed);
      end
    end
    $finish;
  end

endmodule
