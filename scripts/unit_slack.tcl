# =============================================================================
# unit_slack.tcl : setup slack per endpoint and spare detour delays
# =============================================================================

# scripts/unit_slack.py runs this in fresh sessions, with the role and the
# files in UNIT_* variables: openroad for the layout's endpoints and sta for
# the detour netlist, which openroad will not link without a technology.
# Each figure goes on a line that starts with UNIT, and the last line is
# UNIT DONE.

proc require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "unit_slack: $name is not set"
    }
  }
}

proc require_files { files } {
  foreach file $files {
    if { ![file isfile $file] || [file size $file] == 0 } {
      error "unit_slack: $file is missing or empty"
    }
  }
}

# -----------------------------------------------------------------------------
# Endpoints of the routed block
# -----------------------------------------------------------------------------

proc endpoints_role { } {
  require {UNIT_CORNER UNIT_MODE UNIT_LIBERTY UNIT_DB UNIT_SPEF UNIT_HELPER UNIT_SDC UNIT_PORT}
  set corner $::env(UNIT_CORNER)
  set spef $::env(UNIT_SPEF)
  require_files [concat $::env(UNIT_LIBERTY) $::env(UNIT_DB) $spef $::env(UNIT_HELPER) $::env(UNIT_SDC)]

  # Libraries and layout
  foreach liberty $::env(UNIT_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(UNIT_DB)

  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict set masters [$master getName] 1
    }
  }
  foreach master [dict keys $masters] {
    if { [llength [get_lib_cells -quiet */$master]] != 1 } {
      error "unit_slack: $corner corner: macro $master needs exactly one timing view"
    }
  }

  # Parasitics and constraints
  read_spef $spef

  source $::env(UNIT_HELPER)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(UNIT_MODE)
  set ::SIGNOFF_CORNER $corner
  set ::env(SIGNOFF_MODE) $::env(UNIT_MODE)
  set ::env(SIGNOFF_CORNER) $corner
  read_sdc $::env(UNIT_SDC)

  foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Read the parasitics again, because the timer keeps each net's reduced
  # model from the SDC's first arrival query.
  read_spef $spef

  set_cmd_units -time ns

  # Worst max path of every endpoint
  set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
  foreach path $paths {
    set check [string map {" " _} [$path check_role]]
    puts [format "UNIT END %s %.6f %s" $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }

  # Every endpoint that the port reaches
  set port [get_ports -quiet $::env(UNIT_PORT)]
  if { [llength $port] != 1 || [get_property $port direction] != "input" } {
    error "unit_slack: $::env(UNIT_PORT) is not one input port"
  }
  set from_port [find_timing_paths -from $port -path_delay max -group_path_count 100000000 \
                   -endpoint_path_count 1]
  foreach path $from_port {
    set check [string map {" " _} [$path check_role]]
    puts [format "UNIT PORT %s %.6f %s" $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
  puts "UNIT DONE [expr { [llength $paths] + [llength $from_port] }]"
}

# -----------------------------------------------------------------------------
# Detour through a spare cell
# -----------------------------------------------------------------------------

# A reference source drives one pin. Each detour has the same source drive a
# wire to a spare, and the spare drive a wire back to one pin. The wires are
# lumped loads here, and their resistance is left to the Elmore term.

proc detour_role { } {
  require {UNIT_LIBERTY UNIT_WORK UNIT_SOURCE UNIT_SPARES UNIT_SINK UNIT_WIRE_PF UNIT_SLEW_NS}
  require_files $::env(UNIT_LIBERTY)
  foreach liberty $::env(UNIT_LIBERTY) {
    read_liberty $liberty
  }

  set source $::env(UNIT_SOURCE)
  set sink $::env(UNIT_SINK)
  set cells [concat $source $sink $::env(UNIT_SPARES)]
  foreach cell [lsort -unique $cells] {
    if { [llength [get_lib_cells -quiet */$cell]] != 1 } {
      error "unit_slack: $cell is not in exactly one library"
    }
  }

  # Netlist
  set outputs {ref_out}
  set body [list "  $source ref_source (.A(in), .B(tie), .Y(ref_out));"]
  foreach spare $::env(UNIT_SPARES) {
    lappend outputs ${spare}_out
    set output [expr { [llength [get_lib_pins -quiet */$spare/B]] ? "Y" : "X" }]
    set tie [expr { $output eq "Y" ? ".B(tie), " : "" }]
    lappend body "  $source ${spare}_source (.A(in), .B(tie), .Y(${spare}_go));"
    lappend body "  $spare ${spare}_spare (.A(${spare}_go), $tie.$output\(${spare}_out));"
  }
  set netlist [file join $::env(UNIT_WORK) detour.v]
  set file [open $netlist w]
  puts $file "module detour (in, tie, [join $outputs {, }]);"
  puts $file "  input in, tie;"
  puts $file "  output [join $outputs {, }];"
  puts $file "  wire [join [lmap spare $::env(UNIT_SPARES) { string cat ${spare}_go }] {, }];"
  puts $file [join $body "\n"]
  puts $file "endmodule"
  close $file

  read_verilog $netlist
  link_design detour

  set_cmd_units -time ns -capacitance pF
  set sink_pf [get_property [get_lib_pins */$sink/A] capacitance]
  puts [format "UNIT PIN %s/A %.6f" $sink $sink_pf]
  foreach spare $::env(UNIT_SPARES) {
    puts [format "UNIT PIN %s/A %.6f" $spare [get_property [get_lib_pins */$spare/A] capacitance]]
  }

  # Loads and slew
  set wire_pf $::env(UNIT_WIRE_PF)
  set_input_transition $::env(UNIT_SLEW_NS) [get_ports in]
  set_case_analysis 1 [get_ports tie]
  set_load -pin_load $sink_pf [get_ports *_out]
  foreach spare $::env(UNIT_SPARES) {
    set_load $wire_pf [get_nets ${spare}_go]
    set_load $wire_pf [get_nets ${spare}_out]
  }

  # Worst path to each output, point by point. Arrivals are taken from the
  # path points, since the pin's own arrival property crashed this timer.
  set points 0
  foreach output $outputs {
    set paths [find_timing_paths -unconstrained -to [get_ports $output] -path_delay max]
    if { [llength $paths] != 1 } {
      error "unit_slack: no path to $output"
    }
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_property $point pin]
      puts [format "UNIT POINT %s %s %.6f %.6f" $output [get_full_name $pin] \
              [get_property $point arrival] [get_property $pin slew_max]]
      incr points
    }
  }
  puts "UNIT DONE $points"
}

# -----------------------------------------------------------------------------
# Role
# -----------------------------------------------------------------------------

require {UNIT_ROLE}
switch -- $::env(UNIT_ROLE) {
  endpoints { endpoints_role }
  detour    { detour_role }
  default   { error "unit_slack: unknown role $::env(UNIT_ROLE)" }
}
