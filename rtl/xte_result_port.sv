// =============================================================================
// xte_result_port.sv : result memory arbitration and read capture
// =============================================================================

module xte_result_port
  import xte_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    write,
  input  logic [5:0]              write_address,
  input  logic [RESULT_WIDTH-1:0] write_data,
  input  logic                    interp_request,
  input  logic [5:0]              interp_address,
  output logic                    interp_grant,
  input  logic                    register_request,
  input  logic [5:0]              register_address,
  output logic                    register_grant,

  output logic [RESULT_WIDTH-1:0] read_data
);

  // ---------------------------------------------------------------------------
  // Arbitration: search write, interpolator, register file
  // ---------------------------------------------------------------------------

  logic       enable;
  logic [5:0] address;

  assign interp_grant   = interp_request & ~write;
  assign register_grant = register_request & ~write & ~interp_request;
  assign enable         = write | interp_request | register_request;

  always_comb begin
    if (write) begin
      address = write_address;
    end else if (interp_request) begin
      address = interp_address;
    end else begin
      address = register_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [RESULT_WIDTH-1:0] macro_data;

  xte_sram_64x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // ---------------------------------------------------------------------------
  // Written words
  // ---------------------------------------------------------------------------

  // The macro is not reset, so a word that no search has written since
  // reset reads as zero, as the RESULT registers' reset value requires.
  logic [PATHS-1:0] written;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written <= '0;
    end else if (write) begin
      written[write_address[4:0]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // The macro output settles late in the cycle after the read, so it is
  // registered with no logic in front, on a clock that runs only then.
  logic                    read_pending;
  logic                    read_written;
  logic                    capture_written;
  logic                    capture_clk;
  logic [RESULT_WIDTH-1:0] capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_written <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
      read_written <= written[address[4:0]] & ~address[5];
    end
  end

  xte_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture         <= '0;
      capture_written <= 1'b0;
    end else begin
      capture         <= macro_data;
      capture_written <= read_written;
    end
  end

  assign read_data = capture & {RESULT_WIDTH{capture_written}};

endmodule
