# =============================================================================
# xte_150_repair.sdc : the grade's constraints as release 2.2's flow repairs
# =============================================================================

# The flow copies this file into its results, so the grade's file is found
# from the project root
source $::env(PROJECT_ROOT)/constraints/xte_150.sdc

# -----------------------------------------------------------------------------
# East stream
# -----------------------------------------------------------------------------

# The flow repairs the east_ready paths against a budget 0.15 ns longer than
# the grade's 4.7 ns, so that they sign off at +0.150 ns or more. Sign-off and
# the hand-off read xte_150.sdc alone.
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {4.7 + 0.15}] [get_ports east_ready]
