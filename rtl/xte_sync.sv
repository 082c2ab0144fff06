// =============================================================================
// xte_sync.sv : plain synchronizer of a level
// =============================================================================

module xte_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // No reset, so that the chain can carry a reset pin of the other domain
  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i-1];
    end
  end

  assign data_out = stages[STAGES-1];

endmodule
