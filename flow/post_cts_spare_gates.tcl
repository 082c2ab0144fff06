# =============================================================================
# post_cts_spare_gates.tcl : spare flops back on their gates after the tree
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

set count 0
foreach inst [$::block getInsts] {
  if { [regexp {^(spare_[0-9]+)_flop_[0-9]+$} [$inst getName] -> prefix] } {
    set net [$::block findNet ${prefix}_clock]
    if { $net == "NULL" } {
      utl::error FLW 372 "No gated net ${prefix}_clock for [$inst getName]."
    }
    [$inst findITerm CLK] connect $net
    incr count
  }
}
puts "Spare flops back on their gated nets: $count"

# Long gated nets are buffered so that the flops' clock slew stays within
# the tree's aim; the tree builder has already balanced the rest
repair_clock_nets
set buffers 0
foreach inst [$::block getInsts] {
  set out ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set out [$iterm getNet]
    }
  }
  if { $out ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
    foreach iterm [$out getITerms] {
      if { [regexp {^spare_[0-9]+_flop_[0-9]+$} [[$iterm getInst] getName]] } {
        incr buffers
        break
      }
    }
  }
}
puts "Spare gated nets: buffers driving spare flops: $buffers"

source $::env(DESIGN_DIR)/post_cts_spares.tcl
