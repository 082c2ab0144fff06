// =============================================================================
// scan_shift_tb.sv : shift test through the eight scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // Shifted first to last: 0011 0101 twice, then ones. The step to ones shows
  // a chain that is longer or shorter by a multiple of the pattern's period.
  localparam logic [0:7] PATTERN = 8'b0011_0101;
  localparam int         HEAD    = 16;

  real               period_ns = 40.0;
  int                cycles;
  int                length [CHAINS];
  logic [CHAINS-1:0] invert = '0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                compared   [CHAINS];
  int                mismatches [CHAINS];
  int                first_bad  [CHAINS];

  // ---------------------------------------------------------------------------
  // Design in shift mode, both clocks from one source
  // ---------------------------------------------------------------------------

  xte dut (
    .core_clk      (clock),
    .axi_clk       (clock),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .west_valid    (1'b0),
    .west_ready    (),
    .west_data     (48'd0),
    .east_valid    (),
    .east_ready    (1'b1),
    .east_data     (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .irq_done      ()
  );

  function automatic logic shifted_bit(int cycle);
    return cycle < HEAD ? PATTERN[cycle % 8] : 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+cycles is missing");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1) begin
        $fatal(1, "+length%0d is missing or below 1", chain);
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    void'($value$plusargs("invert=%b", invert));
    void'($value$plusargs("period_ns=%f", period_ns));

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // A chain of length L shows the bit shifted in at cycle c after the rising
    // edge of cycle c + L - 1. Outputs are read half a period after that edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{shifted_bit(cycle)}};
      #(period_ns / 2) clock = 1'b1;
      #(period_ns / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = cycle - length[chain] + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (shifted_bit(source) ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      clock = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] == 0 && compared[chain] > HEAD) begin
          $display("chain %0d length %0d PASS, %0d bits", chain, length[chain], compared[chain]);
        end else begin
          failed++;
          $display("chain %0d length %0d FAIL, %0d of %0d bits wrong, first after edge %0d",
                   chain, length[chain], mismatches[chain], compared[chain], first_bad[chain]);
        end
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL");
        $error("%0d chains failed the shift", failed);
      end
    end
    $finish;
  end

endmodule
