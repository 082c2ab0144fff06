# =============================================================================
# place_repair.tcl : setup repair on the placed design
# =============================================================================

# The stock placement stage repairs only slew, load and fanout. Setup is
# repaired after the resizer and once more after legalization, which moves
# cells by up to a few rows.
estimate_parasitics -placement

# The placement stages drop SKIP_PIN_SWAP, so the hook passes it on
repair_timing_helper -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
