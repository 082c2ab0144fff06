// =============================================================================
// xte_reset_sync.sv : reset synchronizer, bypassed in test mode
// =============================================================================

module xte_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan tests drive the reset pin straight to the flops
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
