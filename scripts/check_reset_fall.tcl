# =============================================================================
# check_reset_fall.tcl : paths from the fall of core_rst_n
# =============================================================================

# scripts/check_reset_fall.py runs this in a fresh timer session for each
# corner, with the files in CHECK_* variables. Each path goes on a line of
# its own that starts with FALL, and the last line is CHECK DONE.

proc emit { args } {
  puts "FALL [join $args { }]"
}

# Design and parasitics
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# Constraints
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The mode's bound treats both edges of the pin as asynchronous. The fall is
# timed instead as an input at its stated phase of axi_clk, so the bound is
# taken off before that phase is read.
set reset_port [get_ports $::env(CHECK_RESET)]
unset_path_exceptions -from $reset_port
read_sdc $::env(CHECK_PHASE_SDC)

# The fall reaches the AXI side through the clear pins of its chain
if { $::env(CHECK_CLEAR_ARCS) } {
  set sta_preset_clear_arcs_enabled 1
}

# -----------------------------------------------------------------------------
# Endpoints on the AXI side
# -----------------------------------------------------------------------------

# Functional data pins of the registers on axi_clk. Scan pins are held by
# scan_en in this mode, and a clear pin has no check on its fall.
set endpoints {}
foreach pin [all_registers -clock $::env(CHECK_CLOCK) -edge_triggered -data_pins] {
  if { [get_property $pin lib_pin_name] ni {SCD SCE RESET_B SET_B} } {
    lappend endpoints $pin
  }
}
emit REGISTER_PINS [llength $endpoints]

# Outputs timed to axi_clk
set outputs [get_ports $::env(CHECK_OUTPUTS) -filter "direction == output"]
emit OUTPUTS [llength $outputs]
lappend endpoints {*}$outputs

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

foreach delay {max min} {
  set paths [find_timing_paths -fall_from $reset_port -to $endpoints -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  emit PATHS $delay [llength $paths]
  foreach path $paths {
    set chain "-"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [string match "$::env(CHECK_CHAIN)*/Q" [get_full_name $pin]] } {
        set chain [get_full_name $pin]
        break
      }
    }
    emit PATH $delay [get_full_name [get_property $path endpoint]] \
      [format %.4f [get_property $path slack]] $chain
  }
}

# -----------------------------------------------------------------------------
# Stream outputs, reported and not judged
# -----------------------------------------------------------------------------

# They fall through the core's reset tree and carry no response
if { $::env(CHECK_NOTE_OUTPUTS) ne "" } {
  set noted [get_ports $::env(CHECK_NOTE_OUTPUTS) -filter "direction == output"]
  foreach delay {max min} {
    foreach path [find_timing_paths -fall_from $reset_port -to $noted -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      emit NOTE $delay [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]
    }
  }
}

puts "CHECK DONE"
