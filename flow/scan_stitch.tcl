# =============================================================================
# scan_stitch.tcl : eight scan chains by location after global placement
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

set core_chains 7
set axi_chain   7
set column_um   50.0

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]
}

# Input port that clocks a pin, through buffers and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [plain_name $bterm]
      }
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A synchronizer's first stage samples a reset port, a constant or a flop
# of the other clock, through buffers at most. Its output must never leave by a
# scan_out port.
proc is_first_stage { flop root } {
  if { [regexp {(^|[./])stages(_reg)?(\[0\]|_0_)} [plain_name $flop]] } {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [regexp {_rst_n$} [plain_name $bterm]]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_tie} $master] } {
      return 1
    }
    if { [regexp {^sg13g2_s?df} $master] } {
      return [expr { [clock_root [$inst findITerm CLK]] != $root }]
    }
    if { ![is_buffer $inst] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc centre { inst } {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc output_net { flop } {
  set q [$flop findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create $::block "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

proc remove_constant { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 140 "Port $name is missing."
  }
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create $::block $name]
  }
  return [$bterm getNet]
}

# The stock port buffers come before the stitch, when scan_in drives nothing,
# so each scan_in gets its buffer here, inside the core at its pin
proc buffered_input { name } {
  set net [port_net $name]
  set index [regsub -all {\D} $name ""]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] "scan_in_buffer_$index"]
  set output [odb::dbNet_create $::block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output

  set box [[$::block findBTerm $name] getBBox]
  lassign [core_box] x0 y0 x1 y1
  set x [expr { min(max([um [$box xMin]], $x0), $x1 - 2.0) }]
  set y [expr { min(max([um [$box yMin]], $y0), $y1 - 4.0) }]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

set flops [dict create core_clk {} axi_clk {}]
set ::first_stages [dict create]
foreach inst [$::block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![dict exists $flops $root] } {
    utl::error FLW 141 "Scan flop [plain_name $inst] is clocked by '$root'."
  }
  dict lappend flops $root $inst
  if { [is_first_stage $inst $root] } {
    dict set ::first_stages $inst 1
  }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Columns from west to east, up and down in turn, so that each chain runs
# from its scan_in pin on the west edge to its scan_out pin on the east edge
proc serpentine { insts column_um } {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr { int(floor($x / $column_um)) }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Move the last flop that is no first stage to the end of the chain
proc safe_end { chain } {
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![dict exists $::first_stages [lindex $chain $index]] } {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 142 "A scan chain holds only synchronizer first stages."
}

# Core flops in seven bands of equal count, from south to north
set by_height {}
foreach inst [dict get $flops core_clk] {
  lappend by_height [list [lindex [centre $inst] 1] $inst]
}
set by_height [lsort -real -index 0 $by_height]
set total [llength $by_height]

set chains [dict create]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  set band {}
  foreach item [lrange $by_height $first $last] {
    lappend band [lindex $item 1]
  }
  dict set chains $chain [safe_end [serpentine $band $column_um]]
}
dict set chains $axi_chain [safe_end [serpentine [dict get $flops axi_clk] $column_um]]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

dict for {chain members} $chains {
  set previous [buffered_input "scan_in\[$chain\]"]
  set length 0.0
  set last_place ""
  foreach flop $members {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
    set place [centre $flop]
    if { $last_place != "" } {
      set length [expr { $length + abs([lindex $place 0] - [lindex $last_place 0]) \
                                 + abs([lindex $place 1] - [lindex $last_place 1]) }]
    }
    set last_place $place
  }

  # scan_out takes the last flop's output where its port buffer took a
  # constant, and the tie cell goes
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  while { [set driver [driver_of $net]] != "" && [is_buffer [$driver getInst]] } {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if { $input == "" } {
    set input [$::block findBTerm "scan_out\[$chain\]"]
  }
  $input disconnect
  $input connect $previous
  remove_constant $net

  set clock [expr { $chain == $axi_chain ? "axi_clk" : "core_clk" }]
  puts [format "Scan chain %d: %5d flops on %-8s %8.0f um  ends at %s" \
    $chain [llength $members] $clock $length [plain_name [lindex $members end]]]
}
puts [format "Synchronizer first stages kept off the chain ends: %d" [dict size $::first_stages]]
