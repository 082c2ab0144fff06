# =============================================================================
# post_cts_spares.tcl : spare cells held from the tree stage on
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

# The tree builder stops on a dont_touch flop, so the spares stay free until
# it has run. From here on no repair, recovery or ECO may size, buffer, move
# or remove them.
set spares {}
foreach inst [$::block getInsts] {
  if { [regexp {^spare_[0-9]+_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    lappend spares [$inst getName]
  }
}
set nets {}
foreach net [$::block getNets] {
  if { [regexp {^spare_[0-9]+_(clock|reset|low_[0-9]+)$} [$net getName]] } {
    lappend nets [$net getName]
  }
}
if { [llength $spares] == 0 } {
  utl::error FLW 365 "No spare cells found after the tree stage."
}
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets $nets]
puts "Spare cells held: [llength $spares] cells, [llength $nets] nets"

source $::env(DESIGN_DIR)/post_cts_east.tcl
