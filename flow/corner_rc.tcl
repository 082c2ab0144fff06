# =============================================================================
# corner_rc.tcl : wire parasitics of each corner, as sign-off takes them
# =============================================================================

# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# the fast one with 0.88 times, and every cut with the technology LEF's
# resistance (20 ohm for Via1 to Via4). The platform's estimates are nominal
# with 2 ohm cuts, which made the router's timer 0.34 ns optimistic on a path
# of small cells driving long wires. Here each corner gets the platform's
# layer values with its own capacitance factor, and the cuts get the LEF's
# resistance, in the estimates and in the database that extraction reads.

set corner_scale $::env(CORNER_RC_SCALE)
set tech [ord::get_db_tech]

# Cut resistance from the technology LEF, in ohms
set cut_ohms [dict create]
set lef [open $::env(TECH_LEF)]
set layer ""
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set db_layer [$tech findLayer $layer]
    if { $db_layer ne "NULL" && [$db_layer getType] eq "CUT" } {
      dict set cut_ohms $layer $ohms
      $db_layer setResistance $ohms
    }
  }
}
close $lef

# Layer and wire values of the platform, per corner
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set commands {}
while { [gets $platform line] >= 0 } {
  if { [regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] } {
    lappend commands [string trim $line]
  }
}
close $platform
if { ![llength $commands] } {
  utl::error FLW 301 "No layer values found in the platform's setRC.tcl."
}

foreach {corner scale} $corner_scale {
  foreach command $commands {
    set arguments [lrange $command 1 end]
    set via [lsearch -exact $arguments -via]
    set capacitance [lsearch -exact $arguments -capacitance]
    set resistance [lsearch -exact $arguments -resistance]
    if { $via >= 0 } {
      set name [lindex $arguments $via+1]
      if { [dict exists $cut_ohms $name] } {
        lset arguments $resistance+1 [expr { [dict get $cut_ohms $name] / 1000.0 }]
      }
    } elseif { $capacitance >= 0 } {
      lset arguments $capacitance+1 [expr { [lindex $arguments $capacitance+1] * $scale }]
    }
    [lindex $command 0] -corner $corner {*}$arguments
  }
}

# Extracted parasitics of each corner: the rules hold one model, so the
# nominal SPEF is read once a corner with its capacitance unit scaled
proc read_corner_spef { nominal } {
  foreach {corner scale} $::env(CORNER_RC_SCALE) {
    set source [open $nominal]
    set scaled_spef [file rootname $nominal]_$corner.spef
    set target [open $scaled_spef w]
    set scaled 0
    while { [gets $source line] >= 0 } {
      if { !$scaled && [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit] } {
        set line "*C_UNIT [expr { $value * $scale }] $unit"
        set scaled 1
      }
      puts $target $line
    }
    close $source
    close $target
    if { !$scaled } {
      utl::error FLW 302 "$nominal has no *C_UNIT line."
    }
    read_spef -corner $corner $scaled_spef
  }
}
