# =============================================================================
# spare_gates_off.tcl : trial with the spare gates off the clock
# =============================================================================

source $::env(DESIGN_DIR)/corner_place_repair.tcl

# The trace's trial builds the tree without the spare gates, so that the
# tree's cost of the displaced placement is seen apart from their branches
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_[0-9]+_clock_gate$} [$inst getName]] } {
    [$inst findITerm CLK] disconnect
    incr count
  }
}
puts "Spare gates taken off the clock: $count"
