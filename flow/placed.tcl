# =============================================================================
# placed.tcl : placed timing report, DEF and netlist
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
if { [info exists ::env(PLACED_VIEW_TCL)] && $::env(PLACED_VIEW_TCL) ne "" } {
  source $::env(PLACED_VIEW_TCL)
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set corner slow

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Placed timing at the $corner corner, estimated wires, ideal clocks"
close $channel

report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_checks -corner $corner -path_delay max -group_path_count 10 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner $corner -path_delay max -format end -group_path_count 40 \
  -digits 3 >> $report

report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
puts "Timing report: $report"

# -----------------------------------------------------------------------------
# Static drop of the grid at the placed cells' power
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner $corner
}

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
