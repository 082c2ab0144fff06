# =============================================================================
# xte_150.sdc : timing constraints of the 150 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Sign-off names the mode (func or shift). The layout flow leaves it unset and
# gets the functional clocks with scan_en and test_mode free, so that shift
# paths are repaired for hold together with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "xte.sdc: unknown mode '$mode'"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The grade's 150 MHz is 6.6665 ns, half a picosecond inside its 6.667 ns, so
# that axi_clk is exactly two core periods. With 6.667 and 13.333 the timer
# finds no common period and times the crossings against unrelated edges.
if {$mode eq "shift"} {
  set core_period 40.0
  set axi_period  40.0
} else {
  set core_period 6.6665
  set axi_period  13.333
}

# axi_clk is core_clk divided by two outside the block. Both waveforms start
# at 0, so every path between the domains is timed at one core period.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk  -period $axi_period  [get_ports axi_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Case analysis
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the raw resets reach the flops past the synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi  [at_mean_arrival axi_clk]

# West stream. west_ready has no budget of its own and takes that of the west
# inputs, since sign-off wants a delay on every output that a register drives.
set west_inputs [get_ports {west_valid west_data[*]}]
set_input_delay  {*}$core -max 3.3 $west_inputs
set_input_delay  {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.3 [get_ports west_ready]
set_output_delay {*}$core -min 0.0 [get_ports west_ready]

# East stream
set east_outputs [get_ports {east_valid east_data[*]}]
set_output_delay {*}$core -max 4.7 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs
set_input_delay  {*}$core -max 4.7 [get_ports east_ready]
set_input_delay  {*}$core -min 0.0 [get_ports east_ready]

# AXI4-Lite slave and interrupt
set axi_inputs  [get_ports -filter {direction == input}  s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set_input_delay  {*}$axi -max 5.8 $axi_inputs
set_input_delay  {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 5.8 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 7.3 [get_ports irq_done]
set_output_delay {*}$axi -min 0.0 [get_ports irq_done]

# Scan ports are timed against core_clk in every mode, because the stitched
# scan_out is a functional register's output in func mode too. The axi_clk
# chain is timed against core_clk as well, since both share their rising
# edges. The flow also times scan_en, which sign-off holds in both modes.
set scan_inputs [get_ports {scan_in[*]}]
if {$mode eq "flow"} {
  lappend scan_inputs {*}[get_ports scan_en]
}
set_input_delay  {*}$core -max 2.0 $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n axi_rst_n}]

# Both resets assert without a clock and are released through synchronizers,
# so they are bounded to one functional core period from the pin, whatever
# the clock latency, instead of being timed to a clock
set_max_delay 6.6665 -ignore_clock_latency -from $reset_ports

# No clock launches the resets, so their hold and removal checks mean nothing
set_false_path -hold -from $reset_ports
