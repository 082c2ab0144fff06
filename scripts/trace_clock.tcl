# =============================================================================
# trace_clock.tcl : core_clk tree and east_ready paths of a sign-off run
# =============================================================================

# Inputs
foreach name {TRACE_SIGNOFF TRACE_SDC TRACE_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "trace_clock: $name is not set"
  }
}
set signoff $::env(TRACE_SIGNOFF)
set corner  [expr { [info exists ::env(TRACE_CORNER)] ? $::env(TRACE_CORNER) : "slow_1p08V_125C" }]
set mode    [expr { [info exists ::env(TRACE_MODE)] ? $::env(TRACE_MODE) : "func" }]
set clock   core_clk
set port    east_ready
set timing  $signoff/timing/$mode/$corner
set odb     $signoff/layout/final.odb
set spef    $signoff/parasitics/$corner.spef
foreach file [list $timing/sta.tcl $timing/sta.tsv $odb $spef $::env(TRACE_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "trace_clock: $file is missing or empty"
  }
}

# Sign-off's own facts: libraries, sinks, reference register, uncertainty,
# worst slack
set script [read [set handle [open $timing/sta.tcl]]]
close $handle
if { ![regexp {set ::so::libs \[list ([^\n]*)\]} $script -> libraries] } {
  error "trace_clock: no library list in $timing/sta.tcl"
}
set listed {}
set slacks {}
set facts [open $timing/sta.tsv]
while { [gets $facts line] >= 0 } {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    sink      { if { [lindex $fields 1] == $clock } { dict set listed [lindex $fields 2] [lindex $fields 3] } }
    slack {
      if { [lindex $fields 1] == "max" && [lindex $fields 6] == $port } {
        dict set slacks [lindex $fields 5] [lindex $fields 4]
      }
    }
    worst     { set signed([lindex $fields 1]) [lindex $fields 2] }
    reference { if { [lindex $fields 1] == $clock } { set reference [lindex $fields 2] } }
    sdc {
      if { [lrange $fields 1 2] == {set_clock_uncertainty -setup} && [lindex $fields 4] == $clock } {
        set uncertainty [lindex $fields 3]
      }
      if { [lindex $fields 1] == "create_clock" && [lindex $fields 3] == $clock } {
        set period [lindex $fields 5]
      }
    }
  }
}
close $facts
if { [dict size $listed] == 0 } {
  error "trace_clock: $timing/sta.tsv has no $clock sink"
}
foreach name {reference uncertainty period signed(max)} {
  if { ![info exists $name] } {
    error "trace_clock: $timing/sta.tsv gives no $name for $clock"
  }
}

# Design as sign-off times it
foreach library $libraries {
  read_liberty $library
}
read_db $odb
read_spef $spef
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(TRACE_SDC)
foreach each [all_clocks] {
  set_propagated_clock $each
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the parasitics again after the constraints, because the
# mean arrival that the SDC asks for freezes each net's reduced model.
read_spef $spef

set worst [expr { [sta::worst_slack_cmd max] * 1e9 }]
if { abs($worst - $signed(max)) > 0.0005 } {
  error [format "trace_clock: worst setup %.4f ns, sign-off %.4f ns" $worst $signed(max)]
}

# Table
set out [open $::env(TRACE_TABLE) w]
proc emit { args } {
  puts $::out [join $args \t]
}
proc ns { seconds } {
  format %.6f [expr { $seconds * 1e9 }]
}
set scene [lindex [sta::scenes] 0]
emit run $signoff $corner $mode [format %.6f $worst] $period $uncertainty

# Arrival of one edge at a pin: early, late and their mean
proc arrival { pin edge } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if { $path == "NULL" || $path == "" } {
      error "trace_clock: no $side $edge arrival at [get_full_name $pin]"
    }
    lappend times [$path arrival]
  }
  lassign $times early late
  list $early $late [expr { ($early + $late) / 2 }]
}

proc kind { instance } {
  set cell [$instance liberty_cell]
  if { $cell == "NULL" } { return other }
  if { [$cell is_inverter] } { return inverter }
  if { [$cell is_buffer] } { return buffer }
  if { [string match *slgcp* [get_name $cell]] } { return gate }
  return other
}

# A port's net is its term's, the pin's own is empty
proc net_of { pin } {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  $pin net
}

proc load_of { pin } {
  set net [net_of $pin]
  if { $net == "NULL" } {
    return [list 0 0.000 -]
  }
  list [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
       [format %.3f [expr { [$net capacitance $::scene max] * 1e15 }]] [get_full_name $net]
}

# Tree cells and sinks
# The tree is walked forward from the clock port. A load whose outputs carry
# the clock is a tree cell, any other load is a sink of it.
set found 0
set front [list [list [sta::get_port_pin_error pin [get_ports $clock]] $clock rise]]
while { [llength $front] } {
  set front [lassign $front item]
  lassign $item driver parent edge
  lassign [load_of $driver] fanout load net
  foreach pin [get_pins -quiet -of_objects [net_of $driver] -filter "direction == input"] {
    set instance [$pin instance]
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    set clocked [lsearch -exact [lmap output $outputs { sta::is_clock $output }] 1]
    set name [get_full_name $pin]
    if { $clocked < 0 } {
      if { [dict exists $listed $name] } {
        lassign [arrival $pin rise] early late middle
        if { abs($middle * 1e9 - [dict get $listed $name]) > 0.001 } {
          error "trace_clock: $name arrives at [ns $middle] ns, sign-off gives [dict get $listed $name]"
        }
        emit sink $name $parent [ns $middle] [ns $early] [ns $late] $fanout $load $net
        incr found
      } else {
        emit leaf $name $parent [get_name [$instance liberty_cell]]
      }
      continue
    }
    set kind [kind $instance]
    set output [lindex $outputs $clocked]
    set out_edge [expr { $kind == "inverter" ? ($edge == "rise" ? "fall" : "rise") : $edge }]
    lassign [arrival $pin $edge] - - entered
    lassign [arrival $output $out_edge] early late left
    lassign [load_of $output] out_fanout out_load out_net
    set label [get_full_name $instance]
    emit node $label [get_name [$instance liberty_cell]] $kind $parent [ns $entered] [ns $left] \
      [ns $early] [ns $late] $out_fanout $out_load $out_net
    lappend front [list $output $label $out_edge]
  }
}
if { $found != [dict size $listed] } {
  error "trace_clock: $found of [dict size $listed] sign-off sinks of $clock reached from its port"
}

# Reference register of the port budgets
set pin [get_pins $reference]
lassign [arrival $pin rise] early late middle
emit reference $reference [ns $middle] [ns $early] [ns $late]

# east_ready fan-out
# Buffers and inverters from the port are followed as one repeater tree, to
# the first logic cell or register.
set registers {}
foreach each [all_registers -cells] {
  dict set registers [get_full_name $each] 1
}
set repeaters 0
set depth 0
set leaves 0
set front [list [list [sta::get_port_pin_error pin [get_ports $port]] 0]]
while { [llength $front] } {
  set front [lassign $front item]
  lassign $item from level
  set depth [expr { max($depth, $level) }]
  if { [net_of $from] == "NULL" } continue
  foreach load [get_pins -quiet -of_objects [net_of $from] -filter "direction == input"] {
    set instance [$load instance]
    if { [kind $instance] in {buffer inverter} } {
      incr repeaters
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend front [list $output [expr { $level + 1 }]]
      }
    } else {
      incr leaves
    }
  }
}
emit tree $port $repeaters $depth $leaves

# Whole combinational cone up to the registers
set seen {}
set cells 0
set endpoints 0
set front [list [sta::get_port_pin_error pin [get_ports $port]]]
while { [llength $front] } {
  set front [lassign $front from]
  if { [net_of $from] == "NULL" } continue
  foreach load [get_pins -quiet -of_objects [net_of $from] -filter "direction == input"] {
    set instance [$load instance]
    set label [get_full_name $instance]
    if { [dict exists $seen $label] } continue
    dict set seen $label 1
    if { [dict exists $registers $label] || [kind $instance] == "gate"
         || [[[sta::sta_to_db_inst $instance] getMaster] isBlock] } {
      incr endpoints
      continue
    }
    incr cells
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      lappend front $output
    }
  }
}
emit cone $port $cells $endpoints

# Worst east_ready endpoints
set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10 -endpoint_path_count 1]
if { [llength $ends] == 0 } {
  error "trace_clock: no setup path from $port"
}
set rank 0
foreach end $ends {
  incr rank
  set endpoint [get_full_name [$end pin]]
  if { ![dict exists $slacks $endpoint] || abs([$end slack] * 1e9 - [dict get $slacks $endpoint]) > 0.0005 } {
    error "trace_clock: $endpoint from $port has [ns [$end slack]] ns, not as in sign-off's facts"
  }
  set points [get_property $end points]
  set start [expr { [get_property [lindex $points 0] arrival] * 1e-9 }]
  set launch [lindex [arrival [get_pins $reference] rise] 1]
  set required [$end data_required_time]
  set arrived [$end data_arrival_time]
  set capture [$end target_clk_delay]
  set setup [$end margin]
  set crpr [expr { $required - $period * 1e-9 - $capture + $uncertainty * 1e-9 + $setup }]

  # Point pairs: input pin to output pin of one cell is the cell's delay,
  # anything else is wire. The step from the port holds its driving cell.
  set port_delay 0.0
  set cell_delay 0.0
  set wire_delay 0.0
  set buffer_delay 0.0
  set stages 0
  set repeaters 0
  set widest 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [expr { [get_property $point arrival] * 1e-9 }]
    if { $previous != "" } {
      lassign $previous before at
      set delay [expr { $time - $at }]
      if { ![$pin is_top_level_port] && ![$before is_top_level_port] && [$pin instance] == [$before instance] } {
        set cell_delay [expr { $cell_delay + $delay }]
        incr stages
        set kind [kind [$pin instance]]
        if { $kind in {buffer inverter} } {
          incr repeaters
        }
        if { $stages == 1 } {
          set buffer_delay $delay
        }
        set widest [expr { max($widest, [lindex [load_of $pin] 0]) }]
      } elseif { [$before is_top_level_port] } {
        set port_delay $delay
      } else {
        set wire_delay [expr { $wire_delay + $delay }]
      }
    }
    set previous [list $pin $time]
  }
  emit east $rank $endpoint [ns [$end slack]] [ns $launch] [ns [expr { $start - $launch }]] \
    [ns $port_delay] [ns $buffer_delay] [ns [expr { $cell_delay - $buffer_delay }]] [ns $wire_delay] \
    [ns [expr { $arrived - $start }]] [ns $capture] $uncertainty [ns $crpr] [ns $setup] [ns $required] \
    $stages $repeaters $widest
  foreach point $points {
    set pin [get_property $point pin]
    set cell [expr { [$pin is_top_level_port] ? "port" : [get_name [[$pin instance] liberty_cell]] }]
    emit point $rank [get_full_name $pin] $cell [format %.6f [get_property $point arrival]]
  }
}

emit end
close $out
