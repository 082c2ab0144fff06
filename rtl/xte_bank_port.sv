// =============================================================================
// xte_bank_port.sv : accumulator bank arbitration and read capture
// =============================================================================

module xte_bank_port
  import xte_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  clear_write,
  input  logic [7:0]            clear_address,
  input  logic                  ingest_request,
  input  logic                  ingest_write,
  input  logic [7:0]            ingest_address,
  input  logic [BANK_WIDTH-1:0] ingest_write_data,
  input  logic                  interp_request,
  input  logic [7:0]            interp_address,
  input  logic                  search_request,
  input  logic [7:0]            search_address,
  output logic                  search_grant,

  output logic [BANK_WIDTH-1:0] read_data
);

  // ---------------------------------------------------------------------------
  // Arbitration, clear first and search last
  // ---------------------------------------------------------------------------

  logic                  enable;
  logic                  write;
  logic [7:0]            address;
  logic [BANK_WIDTH-1:0] write_data;

  always_comb begin
    if (clear_write) begin
      write   = 1'b1;
      address = clear_address;
    end else if (ingest_request) begin
      write   = ingest_write;
      address = ingest_address;
    end else if (interp_request) begin
      write   = 1'b0;
      address = interp_address;
    end else begin
      write   = 1'b0;
      address = search_address;
    end
  end

  assign enable       = clear_write | ingest_request | interp_request | search_request;
  assign write_data   = clear_write ? '0 : ingest_write_data;
  assign search_grant = search_request & ~clear_write & ~ingest_request & ~interp_request;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic [BANK_WIDTH-1:0] macro_data;

  xte_sram_256x48 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // The macro output arrives 5.5 ns into the cycle, so it goes straight
  // into the capture register, clocked only in the cycle after a read (and
  // in reset, so that the register clears without a falling reset edge).
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable & ~write;
    end
  end

  xte_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (~reset_n | read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Clear and ingest run only outside estimation
  clear_alone : assert property (@(posedge clk) disable iff (!reset_n)
    clear_write |-> !(ingest_request || interp_request || search_request));

  ingest_alone : assert property (@(posedge clk) disable iff (!reset_n)
    ingest_request |-> !(interp_request || search_request));

endmodule
