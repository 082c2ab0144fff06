# =============================================================================
# power_estimate.tcl : power of a stage from a bench's activity
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_DB) $::env(POWER_SDC)
source $::env(DESIGN_DIR)/common.tcl

set name    $::env(POWER_NAME)
set scene   $::env(POWER_SCENE)
set reports $::env(POWER_REPORTS)
set report  $reports/${name}_power.rpt
file mkdir $reports

# Clocks stay ideal until the tree's buffers are in
set tree 0
foreach net [$::block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
        set tree 1
        break
      }
    }
  }
  if { $tree } {
    break
  }
}
if { $tree } {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  read_corner_spef $::env(POWER_SPEF)
  set parasitics "extracted, [file tail $::env(POWER_SPEF)]"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $reports/${name}_annotation.txt

set annotated 0
set unannotated 0
set file [open $reports/${name}_annotation.txt]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count] } {
    if { $source eq "unannotated" } {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
close $file

set pins [expr { $annotated + $unannotated }]
set annotated_pct [expr { $pins ? 100.0 * $annotated / $pins : 0.0 }]
puts [format "Activity: %d of %d pins annotated (%.1f%%)" $annotated $pins $annotated_pct]
if { $annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT) } {
  utl::error FLW 321 [format "The activity annotates %d of %d pins (%.1f%%), under the %s%% needed." \
                        $annotated $pins $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
}

# -----------------------------------------------------------------------------
# Power by cell
# -----------------------------------------------------------------------------

foreach candidate [sta::scenes] {
  if { [$candidate name] eq $scene } {
    set scene_object $candidate
  }
}
if { ![info exists scene_object] } {
  utl::error FLW 322 "No scene $scene to report the power of."
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Clock gates and registers come before the tree, which drives them all
proc power_group { inst db_inst registers } {
  set master [$db_inst getMaster]
  if { [$master getType] == "BLOCK" } {
    return sram
  }
  if { [regexp {^sg13g2_s?lgcp_} [$master getName]] } {
    return clock_gate
  }
  if { [dict exists $registers [get_full_name $inst]] } {
    return flop
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return clock_tree
    }
  }
  return other
}

# Units by the register and net names of each cell, and for the unnamed
# logic of synthesis by the unit that most of its neighbours belong to.
# Nets of more than 32 pins (resets, scan enable) and the clock tree take no
# part, so that they pull no logic into the unit that drives them.
proc name_unit { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] } {
    return $unit
  }
  return ""
}

set units [dict create]
set neighbours [dict create]
set physical_cells 0
set physical_power 0.0
foreach db_inst [$::block getInsts] {
  set inst_name [$db_inst getName]
  set type [[$db_inst getMaster] getType]
  if { $type ne "CORE" && $type ne "BLOCK" } {
    continue
  }
  set unit [name_unit [plain_name $db_inst]]
  set others {}
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { $unit eq "" } {
      set unit [name_unit [plain_name $net]]
    }
    set net_pins [$net getITerms]
    if { [llength $net_pins] > 32 } {
      continue
    }
    foreach pin $net_pins {
      set other [[$pin getInst] getName]
      if { $other ne $inst_name } {
        lappend others $other
      }
    }
  }
  dict set neighbours $inst_name $others
  if { $unit ne "" } {
    dict set units $inst_name $unit
  }
}

for { set pass 0 } { $pass < 50 } { incr pass } {
  set found [dict create]
  dict for {inst_name others} $neighbours {
    if { [dict exists $units $inst_name] } {
      continue
    }
    set votes [dict create]
    foreach other $others {
      if { [dict exists $units $other] } {
        dict incr votes [dict get $units $other]
      }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if { $count > $most } {
        set best $unit
        set most $count
      }
    }
    if { $best ne "" } {
      dict set found $inst_name $best
    }
  }
  if { ![dict size $found] } {
    break
  }
  set units [dict merge $units $found]
}

set groups {flop sram clock_tree clock_gate other}
foreach group $groups {
  dict set group_power $group {0.0 0.0 0.0 0.0}
  dict set group_cells $group 0
}
set unit_power [dict create]

set table [open $reports/${name}_power_instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach db_inst [$::block getInsts] {
  set inst [sta::find_instance [$db_inst getName]]
  set power [sta::instance_power $inst $scene_object]
  if { ![dict exists $neighbours [$db_inst getName]] } {
    incr physical_cells
    set physical_power [expr { $physical_power + [lindex $power 3] }]
    continue
  }
  set group [power_group $inst $db_inst $registers]
  set plain [plain_name $db_inst]
  if { $group eq "clock_tree" } {
    set unit clock_tree
  } elseif { [dict exists $units [$db_inst getName]] } {
    set unit [dict get $units [$db_inst getName]]
  } else {
    set unit top
  }

  set sums {}
  foreach part $power total [dict get $group_power $group] {
    lappend sums [expr { $part + $total }]
  }
  dict set group_power $group $sums
  dict incr group_cells $group

  if { ![dict exists $unit_power $unit] } {
    dict set unit_power $unit 0.0
    dict set unit_cells $unit 0
  }
  dict set unit_power $unit [expr { [dict get $unit_power $unit] + [lindex $power 3] }]
  dict incr unit_cells $unit

  puts $table [join [list $plain [[$db_inst getMaster] getName] $group $unit {*}$power] \t]
}
close $table

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set total $physical_power
dict for {group power} $group_power {
  set total [expr { $total + [lindex $power 3] }]
}

set heading "ESTIMATE: the router's power on the $scene corner, not the sign-off figure"
set file [open $report w]
puts $file $heading
puts $file [format "%-16s %s" Stage $name]
puts $file [format "%-16s %s" Database $::env(POWER_DB)]
puts $file [format "%-16s %s" Parasitics $parasitics]
puts $file [format "%-16s %s" Clocks [expr { $tree ? "propagated" : "ideal" }]]
puts $file [format "%-16s %s" Activity "$::env(POWER_ACTIVITY) (scope $::env(POWER_SCOPE))"]
puts $file [format "%-16s %d of %d pins (%.1f%%)" Annotated $annotated $pins $annotated_pct]
puts $file [format "%-16s %.3f mW" Total [expr { 1e3 * $total }]]
puts $file ""
close $file
report_power -scene $scene -digits 4 >> $report

set file [open $report a]
puts $file ""
puts $file "Power by group, mW"
puts $file [format "%-12s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
foreach group $groups {
  lassign [dict get $group_power $group] internal switching leakage power
  puts $file [format "%-12s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" $group [dict get $group_cells $group] \
                [expr { 1e3 * $internal }] [expr { 1e3 * $switching }] [expr { 1e3 * $leakage }] \
                [expr { 1e3 * $power }] [expr { 100.0 * $power / $total }]]
}
puts $file [format "%-12s %7d %10s %10s %10s %10.3f %6.1f%%" physical $physical_cells "" "" "" \
              [expr { 1e3 * $physical_power }] [expr { 100.0 * $physical_power / $total }]]

# Unnamed logic counts to the unit of its neighbours
puts $file ""
puts $file "Power by unit, mW (clock tree apart, physical cells left out)"
puts $file [format "%-16s %7s %10s %7s" unit cells total share]
foreach unit [lsort [dict keys $unit_power]] {
  set power [dict get $unit_power $unit]
  puts $file [format "%-16s %7d %10.3f %6.1f%%" $unit [dict get $unit_cells $unit] \
                [expr { 1e3 * $power }] [expr { 100.0 * $power / $total }]]
}
close $file

puts $heading
puts [format "Power estimate of %s: %.3f mW (report %s)" $name [expr { 1e3 * $total }] $report]
