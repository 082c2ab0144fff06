# =============================================================================
# xte.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/xte.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/xte.v"
def   = "build/flow/results/ihp-sg13g2/xte/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/xte/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/xte.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xte.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# Port budgets that the specification leaves open
# west_ready takes the west interface's 3.3 ns, the only figure given for it.
[[timing.port]]
name      = "west_ready"
modes     = ["func"]
output_ns = [0.0, 3.3]

# Scan ports go to the chip's test controller, next to the block.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Decks
# The extra rules are left out above 10,000 cells at a release too; they
# take over an hour on a die of this size.
[decks]
extra_rules = false
