# =============================================================================
# xte_eco4.toml : sign-off configuration of release 1.3
# =============================================================================

# Release 1.2's RTL, bench and model with ECO 4's patches, in the copy that
# make eco4-src writes, on release 1.2's layout with ECO 4 made in its metal
# layers
include = "signoff/xte.limits.toml"
design  = "build/eco4/eco/src/design.json"

# Time-outs doubled. The mutants' own proof limits stay at 19 and 20 s of CPU
# at any patience, so mutant 23 (the compare's write_prepare) is proved or
# left as a survivor as its proof falls, whatever this value.
patience = 2

# axi_clk is core_clk divided by two outside the block, with coincident rising edges
related_clocks = [["core_clk", "axi_clk"]]

# Equivalence proves the ECO's netlist against the resynthesized patched RTL
[files]
synth = "build/eco4/synth/xte.v"
def   = "build/eco4/layout/6_final.def"
gds   = "build/eco4/layout/6_final.gds"

# ECO 4 moves five pins of released cells and routes only the nets whose
# pins moved
[frozen]
start  = "build/eco3/layout/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = """ECO 4 is made in the signal metals of release 1.2 alone. The two \
flops of the core's reset synchronizer take core_rst_n on D in place of a \
tie-high and that tie-high on their reset pins, and the flops of west_ready \
and east_valid take their reset from the root of the core's reset tree in \
place of its leaves. No cell is added, moved or resized, so the base layers, \
pins and outline are kept, and the supply straps on TopMetal1 and TopMetal2 \
stay as released."""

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

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stages", "u_core_late.stages", "u_core_seen.stages"]
modes  = ["func"]
reason = "the core reset pin is released asynchronously, and its fall comes at a stated phase of axi_clk that the core reset timing check holds; it clears the AXI side's chain, and the core's synchronizer and the chain that delays the core's crossing clear take it on core_clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_reset.stages", "u_axi_late.stages", "u_axi_seen.stages"]
modes  = ["func"]
reason = "the AXI reset pin is asynchronous; it reaches only its own synchronizer and the chains that tell the core side"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets are held inactive while the chains shift"

# Structure
[[allow]]
what   = "constant_output"
names  = ["east_data[49]", "east_data[50]", "east_data[51]", "east_data[52]", "east_data[53]",
          "east_data[54]", "east_data[55]", "east_data[56]", "east_data[57]", "east_data[58]",
          "east_data[59]", "east_data[60]", "east_data[61]", "east_data[62]", "east_data[63]"]
reason = "bits 63 to 49 of the coefficient word are zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are words, and address bits 1 and 0 are ignored by the interface specification"

# ECO goals: no released cell moves and none is added, since ECO 4 moves
# pins alone. The utilization stays the project's own goal.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "utilization"
value  = "(cell_area_um2 + 520250) / core_area_um2"
min    = 0.51
max    = 0.55

# Power from the sustained run, four or more paths streamed with east_ready
# high, up to the end of that workload. The run goes on to check the overflow
# bit with the ingest alone.
[power]
workload = "test=sustained"
to_ns    = "workload_end_ns"
