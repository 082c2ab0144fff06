# =============================================================================
# post_global_route.tcl : figures at global route, for the route check
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/report.tcl

stage_figures grt
stage_paths grt
