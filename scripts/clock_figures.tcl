# =============================================================================
# clock_figures.tcl : clock insertion delay and port register skew
# =============================================================================

# Inputs
foreach name {CLOCK_CORNER CLOCK_LIBERTY CLOCK_LEFS CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock_figures: $name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
foreach file [concat $::env(CLOCK_LIBERTY) $::env(CLOCK_LEFS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) \
                $::env(CLOCK_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "clock_figures: $corner corner: $file is missing or empty"
  }
}

# Design and one corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
if { [llength [get_libs -quiet sg13g2_stdcell_*]] != 1 } {
  error "clock_figures: $corner corner: exactly one standard cell library is needed"
}
read_def $::env(CLOCK_DEF)

# A second view of a cell would mean a second corner, whose delays the
# timer would mix into these
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
  set views [llength [get_lib_cells -quiet */$master]]
  if { $views > 1 } {
    error "clock_figures: $corner corner: $master has $views timing views"
  }
  if { $views == 0 && [[[ord::get_db] findMaster $master] getType] == "BLOCK" } {
    error "clock_figures: $corner corner: macro $master has no timing view"
  }
}

# Parasitics
read_spef $::env(CLOCK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "clock_figures: unreadable parasitic annotation report:\n$annotation"
}

# Drivers that load nothing have no wire to annotate: the open outputs of
# the spare cells and unread inputs. Any other driver must have parasitics.
set unloaded 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { [string match "Found *" $name] } {
    break
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    error "clock_figures: unreadable line of the annotation report: $line"
  }
  set loads 0
  if { $net ne "" } {
    set loads [expr { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] }]
  }
  if { $loads == 0 } {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if { [llength $missing] + $unloaded != $unannotated } {
  error "clock_figures: $corner corner: $unannotated unannotated drivers, [expr { [llength $missing] + $unloaded }] listed"
}
if { [llength $missing] > 0 } {
  error "clock_figures: $corner corner: [llength $missing] drivers lack parasitics, first [lindex $missing 0]"
}
puts "clock_figures: $corner corner: $unloaded drivers that load nothing have no parasitics"

# Functional constraints, propagated clocks
set ::SIGNOFF_MODE func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Rising clock arrivals at a pin, as clock name and the mean of the early
# and late arrival. The derates are symmetrical, so this is the nominal.
# The report's body runs in another scope, so the pin is passed by value.
proc rising_arrivals { pin } {
  with_output_to_variable report [list report_arrival -digits 5 $pin]
  set arrivals {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
    lappend arrivals $clock [expr { ($early + $late) / 2.0 }]
  }
  return $arrivals
}

proc summary { values } {
  set count [llength $values]
  if { $count == 0 } {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $count [format %.3f $low] [format %.3f [expr { $sum / $count }]] [format %.3f $high] \
            [format %.3f [expr { $high - $low }]]]
}

# Clock pins
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_ports -quiet $name]
  if { [llength $source] != 1 } {
    error "clock_figures: clock $name has no port of its name"
  }
  set arrival [rising_arrivals $source]
  if { [llength $arrival] != 2 } {
    error "clock_figures: no rising arrival of $name at its port"
  }
  dict set clocks $name [lindex $arrival 1]
}

# Insertion delay of every register and SRAM clock pin
set latency {}
set sinks {}
set sram_pins 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set kind [expr { [get_property $pin lib_pin_name] == "A_CLK" ? "SRAMs" : "flops" }]
  if { $kind == "SRAMs" } {
    incr sram_pins
  }
  set arrivals [rising_arrivals $pin]
  if { ![llength $arrivals] } {
    lappend unclocked [get_full_name $pin]
  }
  foreach {clock arrival} $arrivals {
    if { ![dict exists $clocks $clock] } {
      continue
    }
    set delay [expr { $arrival - [dict get $clocks $clock] }]
    dict lappend latency [get_full_name $pin] $clock $delay
    dict lappend sinks $clock,$kind $delay
  }
}

# Every clock pin's insertion delay, for measures of single registers
set pin_table [open [file rootname $::env(CLOCK_TABLE)]_pins.tsv w]
puts $pin_table "pin\tclock\tlatency_ns"
dict for {pin values} $latency {
  foreach {clock delay} $values {
    puts $pin_table [format "%s\t%s\t%.5f" $pin $clock $delay]
  }
}
close $pin_table

set lines {}
lappend lines "Clock figures of [get_name [sta::top_instance]], $corner corner"
lappend lines ""
foreach liberty $::env(CLOCK_LIBERTY) {
  lappend lines "  liberty      [file tail $liberty]"
}
lappend lines "  layout       [file tail $::env(CLOCK_DEF)]"
lappend lines "  parasitics   [file tail $::env(CLOCK_SPEF)]"
lappend lines "  constraints  [file tail $::env(CLOCK_SDC)], func mode, propagated clocks"
lappend lines "  arrival      mean of early and late rising arrival, less that at the clock pin"
lappend lines ""
lappend lines "Insertion delay (ns)"
lappend lines [format "  %-10s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock [dict keys $clocks] {
  foreach kind {flops SRAMs} {
    set values {}
    if { [dict exists $sinks $clock,$kind] } {
      set values [dict get $sinks $clock,$kind]
    }
    lappend lines [format "  %-10s %-6s %6s %8s %8s %8s %8s" $clock $kind {*}[summary $values]]
  }
}

# Every clock must reach flops, and every flop and SRAM a clock
foreach clock [dict keys $clocks] {
  if { ![dict exists $sinks $clock,flops] } {
    error "clock_figures: $corner corner: $clock reaches no flop"
  }
}
if { $sram_pins == 0 } {
  error "clock_figures: $corner corner: no SRAM clock pin (A_CLK) found"
}
if { [llength $unclocked] } {
  error "clock_figures: $corner corner: [llength $unclocked] clock pins get no clock, first [lindex $unclocked 0]"
}

# Port registers: those that the inputs reach through logic alone, and those
# that reach the outputs so. Tracing ignores case analysis, so the scan
# inputs find the chain heads in func mode too.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set interfaces {
  west {west_valid west_data[*] west_ready}
  east {east_valid east_data[*] east_ready}
  AXI  {s_axi_* irq_done}
  scan {scan_in[*] scan_out[*]}
}

lappend lines ""
lappend lines "Clock arrival at the port registers (ns)"
lappend lines [format "  %-10s %-22s %6s %9s %8s %8s %8s %8s" interface clocks ports registers min mean max spread]
foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if { ![llength $ports] } {
    error "clock_figures: no port of the $interface interface"
  }

  set registers {}
  foreach port $ports {
    if { [get_property $port direction] == "input" } {
      set found [sta::get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set found [sta::get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $found {
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $clock_pins $cell] } {
        dict set registers [get_full_name [dict get $clock_pins $cell]] 1
      }
    }
  }

  set values {}
  set by_clock {}
  foreach pin [dict keys $registers] {
    if { ![dict exists $latency $pin] } {
      error "clock_figures: $corner corner: port register $pin of the $interface interface gets no clock"
    }
    foreach {clock delay} [dict get $latency $pin] {
      lappend values $delay
      dict lappend by_clock $clock $delay
    }
  }
  if { ![llength $values] } {
    error "clock_figures: $corner corner: the $interface interface has no port register"
  }

  set names {}
  foreach clock [dict keys $by_clock] {
    lappend names "$clock [llength [dict get $by_clock $clock]]"
  }
  lappend lines [format "  %-10s %-22s %6d %9s %8s %8s %8s %8s" $interface [join $names ", "] [llength $ports] \
                   {*}[summary $values]]
  if { [dict size $by_clock] > 1 } {
    foreach clock [dict keys $by_clock] {
      lappend lines [format "  %-10s %-22s %6s %9s %8s %8s %8s %8s" "" "  $clock only" "" \
                       {*}[summary [dict get $by_clock $clock]]]
    }
  }
}

set table [open $::env(CLOCK_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
