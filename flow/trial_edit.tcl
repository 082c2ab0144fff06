# =============================================================================
# trial_edit.tcl : metal-only trial's spare connections on release 2.3
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The edit starts from the release's DEF, which every held net must keep
# byte for byte, and times it with the release's own extraction
set start $::env(TRIAL_START)
set trial $::env(TRIAL_DIR)
file mkdir $trial
read_def $start/6_final.def
source $::env(DESIGN_DIR)/common.tcl
read_sdc $start/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/final_$corner.spef
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Slack is the worst of both corners, so it bounds slow setup and fast hold
set reach_um      $::env(TRIAL_REACH_UM)
set setup_floor   $::env(TRIAL_SETUP_NS)
set hold_floor    $::env(TRIAL_HOLD_NS)
set pin_floor     $::env(TRIAL_PIN_HOLD_NS)
set east_clear_um $::env(TRIAL_EAST_CLEARANCE_UM)
set data_pins     {A A1 A2 B B1 C C1 D}

# A source net gains a pin, so it keeps two below the library's limit of 8
set fanout_limit  6

# -----------------------------------------------------------------------------
# East_ready's area
# -----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc sequential { inst } {
  return [expr { [[$inst getMaster] getType] == "BLOCK" || [$inst findITerm CLK] != "NULL" }]
}

# Forward cone of east_ready through combinational cells
set cone_nets [dict create]
set east_cells {}
set seen [dict create]
set front [list [[$::block findBTerm east_ready] getNet]]
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    dict set cone_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [dict exists $seen $inst] } {
        continue
      }
      dict set seen $inst 1
      if { [sequential $inst] } {
        continue
      }
      lappend east_cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

# East port registers and their leaf clocks, skew buffers included
set east_clocks [dict create]
foreach inst [$::block getInsts] {
  set name [plain_name $inst]
  if { [regexp {^u_out\.east_} $name] && [$inst findITerm CLK] != "NULL" } {
    lappend east_cells $inst
    dict set east_clocks [[[$inst findITerm CLK] getNet] getName] 1
  } elseif { [regexp {^east_skew} $name] } {
    lappend east_cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] != "POWER" && [$iterm getSigType] != "GROUND" } {
        dict set east_clocks [[$iterm getNet] getName] 1
      }
    }
  }
}
puts [format "East area: %d cone nets, %d leaf clock nets, %d cells kept clear by %s um" \
        [dict size $cone_nets] [dict size $east_clocks] [llength $east_cells] $east_clear_um]

set east_boxes {}
foreach inst $east_cells {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend east_boxes [list [expr { $x0 - $east_clear_um }] [expr { $y0 - $east_clear_um }] \
                           [expr { $x1 + $east_clear_um }] [expr { $y1 + $east_clear_um }]]
}

proc near_east { x y } {
  foreach box $::east_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc centre_of { inst } {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# -----------------------------------------------------------------------------
# Spare sets
# -----------------------------------------------------------------------------

# Line k of the centres file is set k
set sets {}
set file [open $start/spare_centres.txt]
set index 0
foreach line [split [string trim [read $file]] "\n"] {
  set buffer [$::block findInst spare_${index}_buffer_0]
  if { $buffer == "NULL" } {
    utl::error FLW 401 "Spare set $index has no spare_${index}_buffer_0."
  }
  if { ![near_east {*}$line] } {
    lappend sets [list $index $line]
  }
  incr index
}
close $file
puts "Spare sets: $index, [llength $sets] clear of the east area"

# -----------------------------------------------------------------------------
# Candidate nets
# -----------------------------------------------------------------------------

proc pin_name { iterm } {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc slack_of { iterm side } {
  set value [get_property [sta::find_pin [pin_name $iterm]] slack_$side]
  if { $value == "" || $value == "INF" || abs($value) > 1e20 } {
    return ""
  }
  return $value
}

# A net is a candidate when it is a plain timed signal between standard
# cells, outside east_ready's cone, clocks and spares, with every pin clear
# of the east area
proc plain_net { net } {
  set name [$net getName]
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0
       || [dict exists $::cone_nets $name] || [dict exists $::east_clocks $name]
       || [regexp {^spare_} [plain_name $net]] } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver == "" || [regexp {tie|buf_16|clkbuf} [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "BLOCK" || [$iterm getSigType] == "CLOCK"
         || [regexp {^(CLK|GATE|GATE_N)$} [[$iterm getMTerm] getName]]
         || [near_east {*}[centre_of $inst]] } {
      return 0
    }
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $loads >= 1 && $loads <= $::fanout_limit }]
}

proc net_slack { net } {
  set setup ""
  set hold ""
  foreach iterm [$net getITerms] {
    set pin_setup [slack_of $iterm max]
    set pin_hold [slack_of $iterm min]
    if { $pin_setup == "" || $pin_hold == "" } {
      return ""
    }
    if { $setup == "" || $pin_setup < $setup } {
      set setup $pin_setup
    }
    if { $hold == "" || $pin_hold < $hold } {
      set hold $pin_hold
    }
  }
  return [list $setup $hold]
}

proc ample { slack { hold_floor "" } } {
  if { $hold_floor == "" } {
    set hold_floor $::hold_floor
  }
  lassign $slack setup hold
  return [expr { $setup != "" && $hold != "" && $setup > $::setup_floor && $hold > $hold_floor }]
}

# Registers on core_clk, so that no new path crosses to axi_clk
set core_registers [dict create]
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_registers [get_full_name $cell] 1
}

# -----------------------------------------------------------------------------
# Spare buffer into a net
# -----------------------------------------------------------------------------

# Cells within reach of each set clear of the east area
set nearby [dict create]
foreach inst [$::block getInsts] {
  if { [regexp {^spare_} [$inst getName]] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set here [centre_of $inst]
  foreach item $sets {
    lassign $item index centre
    if { [distance $here $centre] <= $reach_um } {
      dict lappend nearby $index $inst
    }
  }
}

# The shortest detour from the net's driver through the spare buffer to the
# moved load
set best ""
foreach item $sets {
  lassign $item index centre
  if { ![dict exists $nearby $index] } {
    continue
  }
  set here [centre_of [$::block findInst spare_${index}_buffer_0]]
  foreach inst [dict get $nearby $index] {
    set to [centre_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal]
           || [lsearch -exact $::data_pins [[$iterm getMTerm] getName]] < 0 } {
        continue
      }
      set driver [driver_of $net]
      if { $driver == "" } {
        continue
      }
      set cost [expr { [distance [centre_of [$driver getInst]] $here] + [distance $here $to] }]
      if { ($best != "" && $cost >= [lindex $best 0]) || ![plain_net $net] } {
        continue
      }
      set slack [net_slack $net]
      if { [ample $slack] } {
        set best [list $cost $index $net $iterm $slack]
      }
    }
  }
}
if { $best == "" } {
  utl::error FLW 402 "No net with ample slack has a load within $reach_um um of a spare set."
}
lassign $best cost index target moved target_slack
set buffer [$::block findInst spare_${index}_buffer_0]
set buffer_input [$buffer findITerm A]
set buffer_output [$buffer findITerm X]
set buffer_tie [$buffer_input getNet]
set moved_pin [pin_name $moved]

# -----------------------------------------------------------------------------
# Enable and data of the set's second flop
# -----------------------------------------------------------------------------

# Register outputs on core_clk near the set's clock gate, nearest first
set gate [$::block findInst spare_${index}_clock_gate]
set flop [$::block findInst spare_${index}_flop_1]
set gate_input [$gate findITerm GATE]
set hold_net [$gate_input getNet]
set flop_input [$flop findITerm D]
set flop_tie [$flop_input getNet]
if { [$hold_net getName] != "spare_${index}_hold" || ![regexp "^spare_${index}_low_" [$flop_tie getName]] } {
  utl::error FLW 404 "Spare set $index is not wired as built: GATE on [$hold_net getName], D on [$flop_tie getName]."
}

set gate_here [centre_of $gate]
set sources {}
foreach inst [$::block getInsts] {
  if { ![dict exists $core_registers [plain_name $inst]] || [regexp {^spare_} [plain_name $inst]] } {
    continue
  }
  set gap [distance [centre_of $inst] $gate_here]
  set q [$inst findITerm Q]
  if { $gap > $reach_um || $q == "NULL" || [$q getNet] == "NULL" || [$q getNet] == $target } {
    continue
  }
  lappend sources [list $gap [$q getNet]]
}
set sources [lsort -real -index 0 $sources]

# Each spare pin is tried on the nearest outputs in turn and kept where the
# timer, with the new pin on the net, gives it ample setup and the pin's own
# hold floor. A register output's hold slack is that of its shortest path,
# mostly the scan hop, so the source net itself is judged by setup alone.
proc connect_source { pin sources taken } {
  set old [$pin getNet]
  foreach item $sources {
    set net [lindex $item 1]
    if { [lsearch -exact $taken $net] >= 0 || ![plain_net $net] } {
      continue
    }
    set slack [net_slack $net]
    if { $slack == "" || [lindex $slack 0] <= $::setup_floor } {
      continue
    }
    $pin disconnect
    $pin connect $net
    set endpoint [list [slack_of $pin max] [slack_of $pin min]]
    if { [ample $endpoint $::pin_floor] } {
      return [list $net $slack $endpoint]
    }
    lappend ::tried [list [plain_name $net] {*}$endpoint]
    $pin disconnect
    $pin connect $old
  }
  return ""
}

# Where the gate stands apart from its set, the flop's D takes its source
# near the flop instead (TRIAL_DATA_NEAR=flop)
set data_sources $sources
if { [info exists ::env(TRIAL_DATA_NEAR)] && $::env(TRIAL_DATA_NEAR) eq "flop" } {
  set flop_here [centre_of $flop]
  set data_sources {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $core_registers [plain_name $inst]] || [regexp {^spare_} [plain_name $inst]] } {
      continue
    }
    set gap [distance [centre_of $inst] $flop_here]
    set q [$inst findITerm Q]
    if { $gap > $reach_um || $q == "NULL" || [$q getNet] == "NULL" || [$q getNet] == $target } {
      continue
    }
    lappend data_sources [list $gap [$q getNet]]
  }
  set data_sources [lsort -real -index 0 $data_sources]
}

set enable_choice [connect_source $gate_input $sources {}]
if { $enable_choice == "" } {
  utl::error FLW 403 "No register output within $reach_um um of spare set $index gives its clock gate ample slack."
}
lassign $enable_choice enable enable_slack enable_endpoint
set ::tried {}
set data_choice [connect_source $flop_input $data_sources [list $enable]]
if { $data_choice == "" } {
  foreach item [lrange $::tried 0 7] {
    puts [format "Tried %s: setup %s, hold %s ns at flop_1 D" {*}$item]
  }
  utl::error FLW 405 "No register output within $reach_um um of spare set $index gives flop_1 ample slack."
}
lassign $data_choice data data_slack data_endpoint

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set fed [odb::dbNet_create $::block spare_${index}_buffered]
$buffer_input disconnect
$buffer_input connect $target
$moved disconnect
$moved connect $fed
$buffer_output connect $fed

# Every net whose pins changed loses its wiring and is routed again
set changed [list $target $fed $buffer_tie $enable $hold_net $data $flop_tie]
set changed [lsort -unique $changed]
foreach net $changed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# -----------------------------------------------------------------------------
# Report and results
# -----------------------------------------------------------------------------

proc slack_text { slack } {
  return [format "setup %+.3f ns, hold %+.3f ns" {*}$slack]
}

set report [open $trial/trial_edit.txt w]
puts $report [format "%-16s %s" "spare set" "$index at [lindex [lindex $sets [lsearch -index 0 $sets $index]] 1]"]
puts $report [format "%-16s %s (%s), load %s moved to %s, detour %.1f um" "buffered net" \
                [plain_name $target] [slack_text $target_slack] $moved_pin [$fed getName] $cost]
puts $report [format "%-16s %s from %s" "buffer" [plain_name $buffer] [$buffer_tie getName]]
puts $report [format "%-16s %s (%s), driven by %s, at GATE %s" "gate enable" [plain_name $enable] \
                [slack_text $enable_slack] [pin_name [driver_of $enable]] [slack_text $enable_endpoint]]
puts $report [format "%-16s %s (%s), driven by %s, at D %s" "flop_1 data" [plain_name $data] \
                [slack_text $data_slack] [pin_name [driver_of $data]] [slack_text $data_endpoint]]
puts $report [format "%-16s %s" "held hold net" "[$hold_net getName] keeps [llength [$hold_net getITerms]] pins"]
close $report
puts [exec cat $trial/trial_edit.txt]

set file [open $trial/changed_nets.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
puts "Changed nets: [llength $changed]"

write_def $trial/edited.def
