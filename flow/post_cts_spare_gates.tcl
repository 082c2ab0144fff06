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

# Each gated net gets a tree of its own, built to the same slew aim as the
# rest, since a net of a few hundred microns to two flops breaks the clock
# slew limit. The trees above stay as they were built.
set gated {}
foreach net [$::block getNets] {
  if { [regexp {^spare_[0-9]+_clock$} [$net getName]] } {
    lappend gated [$net getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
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
