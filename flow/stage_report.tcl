# =============================================================================
# stage_report.tcl : figures and paths of a saved stage, and its DEF
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/report.tcl

# Extraction drops the router's patches, so the DEF is written first
if { [info exists ::env(STAGE_DEF)] } {
  write_def $::env(RESULTS_DIR)/$::env(STAGE_DEF)
}

set_propagated_clock [all_clocks]
puts "Parasitics: [stage_parasitics $::env(STAGE_NAME)]"

stage_figures $::env(STAGE_NAME)
stage_paths $::env(STAGE_NAME)
