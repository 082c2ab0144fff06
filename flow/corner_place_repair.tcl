# =============================================================================
# corner_place_repair.tcl : placement repair with corner parasitics
# =============================================================================

# The legalization stage reads the platform's nominal values again after
# loading, so the corner values are set once more before the repair
source $::env(LAYER_PARASITICS_FILE)
source $::env(DESIGN_DIR)/place_repair.tcl
