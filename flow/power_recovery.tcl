# =============================================================================
# power_recovery.tcl : downsizing on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVERY_START_DB) $::env(RECOVERY_START_SDC)
source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/report.tcl

set reports     $::env(RECOVERY_REPORTS)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database, so the routed
# design's parasitics come from the last stage's own extraction instead
read_corner_spef $::env(RECOVERY_SPEF)
set before [stage_figures recovery_before]
stage_paths recovery_before

# Worst hold slack of each endpoint over both corners
proc hold_slacks { } {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" && abs($slack) < 1e6 } {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Endpoints that met the hold margin and no longer do
proc hold_losses { before after margin } {
  set lost {}
  dict for {pin slack} $before {
    if { $slack >= $margin && [dict exists $after $pin] && [dict get $after $pin] < $margin } {
      lappend lost "$pin [format %.3f $slack] -> [format %.3f [dict get $after $pin]]"
    }
  }
  return $lost
}

set hold_before [hold_slacks]

# -----------------------------------------------------------------------------
# Cells kept
# -----------------------------------------------------------------------------

# The paths from east_ready (4.7 ns input delay, about 130 loads) and from
# the SRAM outputs to their capture registers are held to the edge and macro
# budgets, so their cells keep their sizes
set kept [dict create]
set sram_outputs {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    foreach iterm [$inst getITerms] {
      if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
        lappend sram_outputs {*}[get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
foreach source [list [get_ports east_ready] $sram_outputs] {
  foreach inst [get_fanout -from $source -only_cells] {
    set name [get_full_name $inst]
    if { $name ne "" } {
      dict set kept $name 1
    }
  }
}
set_dont_touch [get_cells [dict keys $kept]]
puts "Power recovery: [dict size $kept] cells kept, [llength $sram_outputs] SRAM outputs"

# -----------------------------------------------------------------------------
# Recovery
# -----------------------------------------------------------------------------

# Cells and places before the recovery, to find the nets that it touches
set places [dict create]
foreach inst [$::block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Clock tree buffers and inverters of the drive strengths in
# RECOVERY_CLOCK_SIZES go one size down, and the tree is kept as built when
# the list is empty. With the size 8 cells one size down, hold at the fast
# corner of release 2.0 fell from 89 to 21 ps, under the margin.
set clock_sizes [expr { [info exists ::env(RECOVERY_CLOCK_SIZES)] ? $::env(RECOVERY_CLOCK_SIZES) : "" }]
set smaller {16 8 8 4 4 2 2 1}
set clock_sized [dict create]
foreach inst [$::block getInsts] {
  if { ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]
       || [lsearch -exact $clock_sizes $size] < 0 || ![dict exists $smaller $size] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      replace_cell [sta::find_instance [$inst getName]] [get_lib_cells */sg13g2_${kind}_[dict get $smaller $size]]
      dict set clock_sized [$inst getName] 1
      break
    }
  }
}
puts "Power recovery: [dict size $clock_sized] clock tree cells one size down"

# Downsizing alone: no buffers are removed and no logic is rebuilt, so the
# netlist keeps its register and net names for equivalence and activity
set start [clock seconds]
repair_timing -recover_power $::env(RECOVERY_PERCENT) -setup_margin $::env(RECOVERY_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_vt_swap -verbose
puts "Power recovery: repair in [expr { [clock seconds] - $start }] s"
detailed_placement
check_placement -verbose

set touched [dict create]
set changed 0
set sized 0
set added {}
set kept_changed {}
set clock_changed 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $places $name] && [dict get $places $name] eq $place } {
    continue
  }
  incr changed
  if { ![dict exists $places $name] } {
    lappend added "$name [lindex $place 0]"
  } elseif { [lindex [dict get $places $name] 0] ne [lindex $place 0] } {
    incr sized
  }
  if { [dict exists $kept [get_full_name [sta::find_instance $name]]] } {
    lappend kept_changed $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [$net getSigType] == "CLOCK" && [$iterm isOutputSignal] && ![dict exists $clock_sized $name] } {
      incr clock_changed
    }
    if { [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
puts "Power recovery: $changed cells changed or moved ($sized sized, [llength $added] added), [dict size $touched] nets to route again"
foreach cell $added {
  puts "Power recovery: added $cell"
}

if { [llength $kept_changed] } {
  utl::error FLW 331 "Power recovery changed [llength $kept_changed] kept cells: [lrange $kept_changed 0 9]"
}
if { $clock_changed } {
  utl::error FLW 332 "Power recovery changed $clock_changed clock tree cells."
}

# Hold on the routed wires, before the route
set losses [hold_losses $hold_before [hold_slacks] $hold_margin]
if { [llength $losses] } {
  utl::error FLW 333 "[llength $losses] endpoints fell under the hold margin: [lrange $losses 0 4]"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Markers of the routed design's own global route would stand in this
# route's report, so they are removed first
set category [$::block findMarkerCategory "Global route"]
if { $category != "NULL" } {
  odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental -congestion_report_file $reports/recovery_congestion.rpt
if { [file exists $reports/recovery_congestion.rpt]
     && [regexp -nocase {violation type} [exec cat $reports/recovery_congestion.rpt]] } {
  utl::error FLW 334 "The incremental global route of the power recovery left congestion."
}

detailed_route -output_drc $reports/recovery_route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/recovery_antennas.log

unset_dont_touch [get_cells [dict keys $kept]]
orfs_write_db $::env(RESULTS_DIR)/$::env(RECOVERY_RESULT_DB)

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The database is written, so extraction may now drop the router's patches
puts "Parasitics: [stage_parasitics recovery]"
set after [stage_figures recovery_after]
stage_paths recovery_after

set losses [hold_losses $hold_before [hold_slacks] $hold_margin]
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
set setup_worst [expr { min([dict get $after setup_wns_slow_ns], [dict get $after setup_wns_fast_ns]) }]

set file [open $reports/power_recovery.txt w]
puts $file [format "%-24s %d" cells_changed $changed]
puts $file [format "%-24s %d" cells_sized $sized]
puts $file [format "%-24s %d" cells_added [llength $added]]
puts $file [format "%-24s %d" cells_kept [dict size $kept]]
puts $file [format "%-24s %d" clock_cells_sized [dict size $clock_sized]]
puts $file [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $file [format "%-24s %d" hold_margin_lost [llength $losses]]
puts $file [format "%-24s %d" slew_violations $slew_violations]
puts $file [format "%-24s %d" load_violations $load_violations]
dict for {name value} $before {
  puts $file [format "%-24s %-12s %s" $name $value [dict get $after $name]]
}
close $file

if { $slew_violations || $load_violations } {
  utl::error FLW 337 "$slew_violations slew and $load_violations load violations after the route."
}

# The new wires move slack by some tens of picoseconds. The timing ECO runs
# next and repairs what falls under its own margins.
if { [llength $losses] } {
  utl::warn FLW 335 "[llength $losses] endpoints fell under the hold margin after the route: [lrange $losses 0 4]"
}
if { $setup_worst < $::env(RECOVERY_SETUP_MARGIN) } {
  utl::warn FLW 336 "Setup slack of $setup_worst ns after the route is under the margin."
}
