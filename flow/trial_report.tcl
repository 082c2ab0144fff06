# =============================================================================
# trial_report.tcl : trial layout's netlist, parasitics and timing
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set trial $::env(TRIAL_DIR)
read_def $trial/6_final.def
source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/report.tcl
read_sdc $::env(TRIAL_START)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The routed netlist leaves out the same cells as the flow's
write_verilog $trial/6_final.v -remove_cells [find_physical_only_masters]

# Extraction from the trial DEF, as for the release's final figures
puts "Parasitics: [stage_parasitics final]"
stage_figures final
stage_paths final

# -----------------------------------------------------------------------------
# Changed pins
# -----------------------------------------------------------------------------

# Worst paths through every pin of the changed nets
set file [open $trial/changed_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set report $::env(REPORTS_DIR)/trial_changed_paths.rpt
set output [open $report w]
foreach name $names {
  set net [$::block findNet $name]
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set line [format "%-44s %-40s setup %10s hold %10s" [plain_name $net] [get_full_name $pin] $setup $hold]
    puts $output $line
    puts $line
  }
}
close $output
foreach name $names {
  set net [$::block findNet $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [sta::find_pin "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      report_checks -through $pin -path_delay max -scenes slow -fields {slew cap} -digits 3 >> $report
      report_checks -through $pin -path_delay min -scenes fast -fields {slew cap} -digits 3 >> $report
    }
  }
}
puts "Changed paths: $report"
