# =============================================================================
# check_views.tcl : port and timing figures of the hand-off views
# =============================================================================

# scripts/check_views.py runs this in a fresh openroad or sta session, with
# the role and the files in CHECK_* variables. Each figure goes on a line of
# its own that starts with VIEW, and the last line is CHECK DONE.

proc emit { args } {
  puts "VIEW [join $args { }]"
}

proc read_libraries { } {
  foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
  }
}

# -----------------------------------------------------------------------------
# Abstract and timing models
# -----------------------------------------------------------------------------

proc views_role { } {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  set db [ord::get_db]
  set master [$db findMaster $::env(CHECK_TOP)]
  if { $master eq "NULL" } {
    error "$::env(CHECK_LEF) has no macro $::env(CHECK_TOP)"
  }
  set dbu [expr { double([[$db getTech] getDbUnitsPerMicron]) }]
  emit SIZE [expr { [$master getWidth] / $dbu }] [expr { [$master getHeight] / $dbu }]

  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    emit LEF_PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort -unique $layers]
  }

  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" } {
      emit LEF_OBS [$layer getName] [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
        [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]
    }
  }

  foreach {corner liberty} $::env(CHECK_MODELS) {
    set known {}
    foreach library [get_libs -quiet *] {
      lappend known [get_name $library]
    }
    read_liberty $liberty
    set library ""
    foreach object [get_libs *] {
      if { [get_name $object] ni $known } {
        set library [get_name $object]
      }
    }
    emit LIB_CELLS $corner [llength [get_lib_cells $library/*]]
    foreach pin [get_lib_pins $library/$::env(CHECK_TOP)/*] {
      emit LIB_PIN $corner [get_name $pin] [get_property $pin direction]
    }
  }
}

# -----------------------------------------------------------------------------
# Netlist and constraints, read alone
# -----------------------------------------------------------------------------

proc netlist_role { } {
  read_libraries
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  foreach port [get_ports *] {
    emit NET_PORT [get_name $port] [get_property $port direction]
  }
  read_sdc $::env(CHECK_SDC)
  foreach clock [all_clocks] {
    emit SDC_CLOCK [get_name $clock] [get_property $clock period]
  }
}

# -----------------------------------------------------------------------------
# Boundary timing
# -----------------------------------------------------------------------------

# Worst setup and hold slack of each port that is no clock source, with the
# arrival of that path, or none where no path is timed
proc port_slacks { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set names {}
  foreach object [get_ports *] {
    lappend names [get_name $object]
  }

  foreach port [lsort $names] {
    if { $port in $clock_ports } {
      continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach {check delay} {setup max hold min} {
      if { $direction eq "input" } {
        set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 4]
      } else {
        set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 4]
      }
      set worst none
      set arrival none
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "none" || $slack < $worst } {
          set worst $slack
          set arrival [get_property [lindex [get_property $path points] end] arrival]
        }
      }
      emit SLACK $port $direction $check $worst $arrival
    }
  }
}

# The routed block, flat, with its parasitics
proc flat_role { } {
  read_libraries
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
  port_slacks

  # Shortest period of each clock between registers, as report_clock_min_period
  # gives it, in ns
  foreach clock [all_clocks] {
    emit PERIOD [get_name $clock] [expr { [sta::find_clk_min_period $clock 0] * 1e9 }]
  }
}

# The routed block read as sign-off reads it: parasitics first, then the
# arrival procedures and the release's own SDC, with the tree built. The
# procedures leave the macros out of the mean clock arrival, and they know
# them from the database only, so this runs in openroad on the LEF files.
proc signoff_role { } {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
  set ::SIGNOFF_MODE $::env(CHECK_MODE)
  set ::clock_tree_built 1
  source $::env(CHECK_SDC_PROCS)
  read_sdc $::env(CHECK_SDC)
  port_slacks

  # Reference registers that the SDC took, as write_sdc gives them
  write_sdc -digits 6 $::env(CHECK_WRITTEN)
  set written [open $::env(CHECK_WRITTEN)]
  set chosen [dict create]
  while { [gets $written line] >= 0 } {
    if { [regexp {get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin] } {
      dict lappend chosen $clock $pin
    }
  }
  close $written
  set wanted $::env(CHECK_REFERENCES)
  dict for {clock pins} $chosen {
    emit REFERENCE $clock {*}[lsort -unique $pins]
    foreach pin [lsort -unique $pins] {
      lappend wanted $clock $pin
    }
  }

  foreach {clock pin} $wanted {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set report [sta::redirect_string_end]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late] } {
      error "no $clock arrival at $pin:\n$report"
    }
    emit ARRIVAL $clock $pin $early $late
  }
}

# The block's Liberty cell, alone in a wrapper with the same ports
proc model_role { } {
  read_libraries
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_WRAPPER)
  read_sdc $::env(CHECK_SDC)
  port_slacks
}

set role $::env(CHECK_ROLE)
if { [info procs ${role}_role] eq "" } {
  error "unknown role $role"
}
${role}_role
puts "CHECK DONE"
