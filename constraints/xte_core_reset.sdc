# =============================================================================
# xte_core_reset.sdc : phase of the core reset's fall
# =============================================================================

# Read after the mode's SDC by the core reset timing check alone. Releases
# 1.2 and 2.6 take the fall through the clear pins of u_core_seen to the AXI
# slave, and sign-off's timer does not follow a clear pin to the flop's
# output. The release stays asynchronous, under the mode's bound.

# -----------------------------------------------------------------------------
# Fall of core_rst_n, launched on an axi_clk rising edge
# -----------------------------------------------------------------------------

set axi [at_mean_arrival axi_clk]
set_input_delay {*}$axi -max 4.0 -fall [get_ports core_rst_n]
set_input_delay {*}$axi -min 0.0 -fall [get_ports core_rst_n]
