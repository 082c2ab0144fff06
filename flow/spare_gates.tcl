# =============================================================================
# spare_gates.tcl : spare sets with their gates beside ungated sinks
# =============================================================================

source $::env(DESIGN_DIR)/spares.tcl

# SPARE_CLOCKING=set keeps each gate in its set. With sink, each gate moves
# beside the nearest flop or unit clock gate that core_clk reaches without a
# gate, so that the tree builder takes it into a leaf that is already there.
# SRAM clock pins and the register-group gates behind unit gates are never
# such sinks. With late, the gates move as with sink, and the spare flops
# join their gated nets only once the tree is built (spare_flops_off.tcl,
# post_cts_spare_gates.tcl). With off, a trial of the trace, the gates stay
# in their sets and are taken off the clock after detailed placement
# (spare_gates_off.tcl).
set clocking $::env(SPARE_CLOCKING)
if { $clocking ni {set sink late off} } {
  utl::error FLW 370 "SPARE_CLOCKING is $clocking, not set, sink, late or off."
}

if { $clocking in {sink late} } {
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] || [regexp {^spare_} [$inst getName]] || [$master getType] == "BLOCK" } {
      continue
    }
    if { [$master isSequential] || [regexp {^sg13g2_s?lgcp_} [$master getName]] } {
      lassign [$inst getLocation] x y
      lappend sinks [list [um $x] [um $y] [$inst getName]]
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 371 "core_clk reaches no flop or clock gate directly."
  }
  puts "Spare gates: [llength $sinks] ungated sinks on [plain_name $clock_net]"

  set file [open $::env(RESULTS_DIR)/spare_gates.txt w]
  puts $file "gate\tsink\tx_um\ty_um\tmoved_um"
  set moved_total 0.0
  set gates 0
  foreach inst [$::block getInsts] {
    if { ![regexp {^spare_[0-9]+_clock_gate$} [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] gx gy
    set gx [um $gx]
    set gy [um $gy]
    set best ""
    foreach sink $sinks {
      lassign $sink sx sy name
      set distance [expr { abs($sx - $gx) + abs($sy - $gy) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $sx $sy $name]
      }
    }
    lassign $best distance sx sy name

    # Beside the sink on its row, one cell width to the side; legalization
    # finds the free site nearest to it
    set width [um [[$inst getMaster] getWidth]]
    set x [expr { $sx + $width }]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu $x] [dbu $sy]
    puts $file [format "%s\t%s\t%.2f\t%.2f\t%.1f" [$inst getName] $name $x $sy $distance]
    set moved_total [expr { $moved_total + $distance }]
    incr gates
  }
  close $file
  puts [format "Spare gates: %d moved beside their nearest ungated sink, %.1f um on average" \
          $gates [expr { $gates ? $moved_total / $gates : 0.0 }]]
}
