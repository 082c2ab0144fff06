# =============================================================================
# placed_spares.tcl : spare flops on their gated nets in the placed views
# =============================================================================

# The spare flops are off their gated nets from detailed placement to the
# tree build, a step of the flow alone. The placed views that the checks,
# the early sign-off and equivalence read show them as the netlist has them.
# The database itself is not written again.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[0-9]+)_flop_[0-9]+$} [$inst getName] -> prefix] } {
    set clock [$inst findITerm CLK]
    if { [$clock getNet] != "NULL" } {
      continue
    }
    set net [$block findNet ${prefix}_clock]
    if { $net == "NULL" } {
      utl::error FLW 374 "No gated net ${prefix}_clock for [$inst getName]."
    }
    $clock connect $net
    incr count
  }
}
puts "Placed views: $count spare flops on their gated nets"
