# =============================================================================
# timing_eco.tcl : last setup and hold repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/report.tcl

set reports $::env(ECO_REPORTS)
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database, so the routed
# design's parasitics come from the route stage's own extraction instead
read_corner_spef $::env(ECO_SPEF)
set before [stage_figures eco_before]
stage_paths eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells and places before the repair, to find the nets that it touches
set places [dict create]
foreach inst [$::block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Sizing and buffering alone, without new logic, on the failing paths. The
# flow's corner parasitics made hold up to 36 ps better than sign-off saw it
# at the fast corner (run E), so hold keeps a margin of 40 ps. Setup keeps
# ECO_SETUP_MARGIN where a variant sets one.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.04 -skip_pin_swap -verbose
detailed_placement
check_placement -verbose

set touched [dict create]
set changed 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $places $name] && [dict get $places $name] eq $place } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Timing ECO: $changed cells changed or moved, [dict size $touched] nets to route again"

# Markers of the routed design's own global route would stand in this
# route's report, so they are removed first
set category [$::block findMarkerCategory "Global route"]
if { $category != "NULL" } {
  odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if { [file exists $reports/eco_congestion.rpt]
     && [regexp -nocase {violation type} [exec cat $reports/eco_congestion.rpt]] } {
  utl::error FLW 311 "The incremental global route of the timing ECO left congestion."
}

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/eco_antennas.log

set file [open $reports/timing_eco.txt w]
puts $file [format "%-24s %d" cells_changed $changed]
puts $file [format "%-24s %d" nets_rerouted [dict size $touched]]
dict for {name value} $before {
  puts $file [format "%-24s %s" before_$name $value]
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
