# =============================================================================
# handoff_model.tcl : Liberty timing model of the routed block
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# Port budgets count from the clock arrival at the registers, which the SDC
# takes from the built tree only once this is set
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The SPEF comes after the SDC, so that the output loads are timed with it
foreach {corner spef} $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

report_checks -path_delay min_max -scenes $::env(HANDOFF_SCENE) -format end -group_path_count 3

write_timing_model -scene $::env(HANDOFF_SCENE) -library_name $::env(HANDOFF_LIBRARY) \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
