# =============================================================================
# spare_flops_off.tcl : spare flops off their gated nets for the tree
# =============================================================================

source $::env(DESIGN_DIR)/corner_place_repair.tcl

# The tree builder balances every register that a clock reaches, and the
# spare flops, far from their gates, would set the latency of the whole
# tree. They join their gated nets again once the tree is built.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]] } {
    [$inst findITerm CLK] disconnect
    incr count
  }
}
puts "Spare flops taken off their gated nets: $count"
