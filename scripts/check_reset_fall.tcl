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

# Functional data pins of the registers on the named clocks. Scan pins are
# held by scan_en in this mode, and a clear pin has no check on its fall.
set endpoints {}
foreach clock $::env(CHECK_CLOCKS) {
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if { [get_property $pin lib_pin_name] ni {SCD SCE RESET_B SET_B} } {
      lappend endpoints $pin
    }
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
# Stream outputs, from the pin and from the core's chain
# -----------------------------------------------------------------------------

# Where the core takes the fall on its own clock, no stream output may be
# reached from the pin. From the last stage of the core's chain, whose output
# clears the core, the outputs that must fall are timed against their
# budgets at the next edge, and every stream output must hold its value past
# the edge that launches the clear.
if { $::env(CHECK_STREAM_OUTPUTS) ne "" } {
  set stream [get_ports $::env(CHECK_STREAM_OUTPUTS) -filter "direction == output"]
  set falling [get_ports $::env(CHECK_FALL_OUTPUTS) -filter "direction == output"]
  emit STREAM_OUTPUTS [llength $stream] [llength $falling]
  foreach delay {max min} {
    set paths [find_timing_paths -fall_from $reset_port -to $stream -path_delay $delay \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    emit FROM_PIN $delay [llength $paths]
    foreach path $paths {
      emit PIN_PATH $delay [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]
    }
  }
  set stage {}
  foreach cell [all_registers -cells -clock $::env(CHECK_CORE_CLOCK)] {
    if { [string first $::env(CHECK_CORE_CHAIN) [get_full_name $cell]] == 0 } {
      lappend stage $cell
    }
  }
  emit CORE_STAGE [llength $stage] [join [lmap cell $stage {get_full_name $cell}] ,]
  if { [llength $stage] == 1 } {
    set launch [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
    # A port held low by a gate falls when the gate's holding input arrives,
    # whatever its other inputs do later, so its fall is timed through that
    # input
    set through [dict create {*}$::env(CHECK_FALL_THROUGH)]
    # The data outputs beside them are not judged for setup, since the
    # handshake outputs are low by then
    set data {}
    foreach port $stream {
      if { [lsearch -exact [lmap held $falling {get_full_name $held}] [get_full_name $port]] < 0 } {
        lappend data $port
      }
    }
    foreach {kind delay targets} [list fall max $falling any min $stream data max $data] {
      set paths {}
      if { $kind eq "fall" } {
        foreach port $targets {
          set name [get_full_name $port]
          set via [expr { [dict exists $through $name] ? [list -through [get_pins [dict get $through $name]]] : {} }]
          lappend paths {*}[find_timing_paths -from $launch {*}$via -fall_to $port -path_delay $delay \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
      } else {
        set paths [find_timing_paths -from $launch -to $targets -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      }
      emit FROM_CHAIN $kind $delay [llength $paths]
      foreach path $paths {
        emit CHAIN_PATH $kind $delay [get_full_name [get_property $path endpoint]] \
          [format %.4f [get_property $path slack]] [format %.4f [get_property $path arrival]]
      }
    }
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
