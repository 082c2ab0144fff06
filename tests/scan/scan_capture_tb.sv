// =============================================================================
// scan_capture_tb.sv : scan load, one core_clk capture, unload
// =============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH  = 1 << 17;

  real               period_ns = 40.0;
  int                patterns;
  int                cycles;
  string             load_file;
  string             unload_file;
  int                unload;

  logic [CHAINS-1:0] load_bits [DEPTH];

  logic              core_clk = 1'b0;
  logic              axi_clk  = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design in test mode, resets released, other inputs low
  // ---------------------------------------------------------------------------

  xte dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .west_valid    (1'b0),
    .west_ready    (),
    .west_data     (48'd0),
    .east_valid    (),
    .east_ready    (1'b0),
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
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq_done      ()
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      $fatal(1, "+patterns is missing or below 1");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $fatal(1, "+cycles is missing or below 1");
    end
    if (patterns * cycles > DEPTH) begin
      $fatal(1, "%0d patterns of %0d cycles exceed %0d load words", patterns, cycles, DEPTH);
    end
    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("unload=%s", unload_file)) begin
      $fatal(1, "+load or +unload is missing");
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    $readmemb(load_file, load_bits, 0, patterns * cycles - 1);
    unload = $fopen(unload_file, "w");
    if (unload == 0) begin
      $fatal(1, "cannot write %s", unload_file);
    end

    // -------------------------------------------------------------------------
    // Load, capture and unload
    // -------------------------------------------------------------------------

    // Pattern p is shifted in while pattern p - 1 is shifted out. scan_out is
    // read while the clocks are low, before each shift edge, so read k of a
    // chain of length L shows its flop L - 1 - k.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        scan_in = pattern < patterns ? load_bits[pattern * cycles + cycle] : '0;
        #(period_ns / 2);
        if (pattern > 0) begin
          $fdisplay(unload, "%b", scan_out);
        end
        core_clk = 1'b1;
        axi_clk  = 1'b1;
        #(period_ns / 2);
        core_clk = 1'b0;
        axi_clk  = 1'b0;
      end
      if (pattern < patterns) begin
        // One capture edge on core_clk alone, with a whole low period on each
        // side so that every clock gate latches its functional enable
        scan_en = 1'b0;
        #(period_ns);
        core_clk = 1'b1;
        #(period_ns / 2);
        core_clk = 1'b0;
        #(period_ns / 2);
        scan_en = 1'b1;
      end
    end

    $fclose(unload);
    $display("SCAN CAPTURE DONE %0d patterns", patterns);
    $finish;
  end

endmodule
