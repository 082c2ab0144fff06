# =============================================================================
# floorplan.tcl : macros, keep-outs, pins and scan flops after the outline
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl
source $::env(DESIGN_DIR)/macros.tcl
source $::env(DESIGN_DIR)/pins.tcl
source $::env(DESIGN_DIR)/scan_swap.tcl
