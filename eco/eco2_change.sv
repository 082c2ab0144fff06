// =============================================================================
// eco2_change.sv : ECO 2 logic between its fixed source nets
// =============================================================================

// Inputs are nets of release 2.3's final netlist, or the spare flop that
// holds acc_irq_enable. Outputs go to the points of insertion that
// eco/eco2_map.toml names.
module eco2_change (
  input  logic acc_irq_enable,
  input  logic access_strobe_2,
  input  logic access_data_17,
  input  logic status_done,
  input  logic irq_enable,
  input  logic status_acc_done,
  input  logic hit_ctrl,
  input  logic hit_ctrl_n,
  input  logic hit_id,
  input  logic param_low_n,
  input  logic region_high,
  input  logic out_shift_1,
  input  logic complete_select,
  input  logic result_or_write,
  input  logic result_bit17,
  output logic acc_irq_enable_next,
  output logic irq_sources_n,
  output logic param_select,
  output logic read_bit1_n,
  output logic complete_bit17
);

  // CTRL bit 17, written with byte 2
  assign acc_irq_enable_next = access_strobe_2 ? access_data_17 : acc_irq_enable;

  // Interrupt sources, ahead of the handshake-stop gating of irq_level
  assign irq_sources_n = ~((status_done & irq_enable) | (status_acc_done & acc_irq_enable));

  // ID bit 0 now set only at PARAM (PARAM reads 1), and ID bit 1 set at ID
  assign param_select = ~(param_low_n | region_high);
  assign read_bit1_n  = ~((out_shift_1 & hit_ctrl) | hit_id);

  // CTRL bit 17 joins the result word's bit 17 at a data input of the bit-17
  // tree, gated as CTRL's bit 16 is: an access that completes without an
  // error, neither a write nor a result read. The inverted CTRL decode keeps
  // the new load off the decode's own net.
  assign complete_bit17 = result_bit17 | (complete_select & ~(hit_ctrl_n | result_or_write) & acc_irq_enable);

endmodule
