# =============================================================================
# post_cts.tcl : repair at both corners once the clock tree is built
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/sram_clocks.tcl

# The tree step skips its own repair. Port budgets count from the clock
# arrival, which the SDC takes from the built tree only once this is set.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_sram_clocks $::env(CTS_MAX_SKEW)
