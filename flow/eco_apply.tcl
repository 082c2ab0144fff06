# =============================================================================
# eco_apply.tcl : logic patch on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source $::env(DESIGN_DIR)/common.tcl
source $::env(ECO_PATCH)

set ::db      [ord::get_db]
set ::prefix  $::env(ECO_PREFIX)
set ::reports $::env(ECO_REPORTS)
file mkdir $::reports

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Filler cells by row, left to right. New cells take the place of filler
# cells only, so that no cell of the released layout moves.
set ::fills [dict create]
set ::fill_masters {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_fill_[0-9]+$} [$master getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend ::fills $y [list $x [expr { $x + [$master getWidth] }] $inst]
}
foreach y [dict keys $::fills] {
  dict set ::fills $y [lsort -integer -index 0 [dict get $::fills $y]]
}

set ::rows [dict create]
foreach row [$::block getRows] {
  dict set ::rows [[$row getBBox] yMin] [$row getOrient]
}

set ::blockages {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked { x0 y0 x1 y1 } {
  foreach box $::blockages {
    lassign $box bx0 by0 bx1 by1
    if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
      return 1
    }
  }
  return 0
}

# The best run of abutting filler cells for a cell of this width: the start
# nearest the target, on a filler cell's left edge
proc find_site { width height tx ty } {
  set best ""
  set best_cost ""
  foreach y [dict keys $::fills] {
    set dy [expr { abs($y - $ty) }]
    if { $best_cost != "" && $dy >= $best_cost } {
      continue
    }
    set cells [dict get $::fills $y]
    set count [llength $cells]
    for { set first 0 } { $first < $count } { incr first } {
      lassign [lindex $cells $first] x0 x1
      set cost [expr { $dy + abs($x0 - $tx) }]
      if { $best_cost != "" && $cost >= $best_cost } {
        if { $x0 > $tx } {
          break
        }
        continue
      }
      set end $x1
      set last $first
      while { $end - $x0 < $width && $last + 1 < $count } {
        lassign [lindex $cells [expr { $last + 1 }]] next_x0 next_x1
        if { $next_x0 != $end } {
          break
        }
        set end $next_x1
        incr last
      }
      if { $end - $x0 < $width } {
        continue
      }
      if { [blocked $x0 $y [expr { $x0 + $width }] [expr { $y + $height }]] } {
        continue
      }
      set best [list $y $first $last $x0 $end]
      set best_cost $cost
    }
  }
  return $best
}

# Removes the filler cells under the new cell and fills what is left of the
# last one with single-site filler cells
set ::fill_added 0
set ::fill_removed {}

proc take_site { inst tx ty } {
  set master [$inst getMaster]
  set site [find_site [$master getWidth] [$master getHeight] $tx $ty]
  if { $site == "" } {
    utl::error FLW 301 "No free site for [$inst getName]."
  }
  lassign $site y first last x0 end
  set cells [dict get $::fills $y]
  foreach entry [lrange $cells $first $last] {
    set filler [lindex $entry 2]
    lappend ::fill_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  set cells [lreplace $cells $first $last]

  $inst setOrient [dict get $::rows $y]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED

  set x [expr { $x0 + [$master getWidth] }]
  set single [$::db findMaster sg13g2_fill_1]
  set inserted {}
  while { $x < $end } {
    set filler [odb::dbInst_create $::block $single "FILLER_${::prefix}_[incr ::fill_added]"]
    $filler setOrient [dict get $::rows $y]
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    lappend inserted [list $x [expr { $x + [$single getWidth] }] $filler]
    set x [expr { $x + [$single getWidth] }]
  }
  dict set ::fills $y [lsort -integer -index 0 [concat $cells $inserted]]
}

# Filler cells over the sites of a removed cell
proc fill_gap { x y width } {
  set single [$::db findMaster sg13g2_fill_1]
  set inserted {}
  for { set left $x } { $left < $x + $width } { set left [expr { $left + [$single getWidth] }] } {
    set filler [odb::dbInst_create $::block $single "FILLER_${::prefix}_[incr ::fill_added]"]
    $filler setOrient [dict get $::rows $y]
    $filler setLocation $left $y
    $filler setPlacementStatus PLACED
    lappend inserted [list $left [expr { $left + [$single getWidth] }] $filler]
  }
  dict set ::fills $y [lsort -integer -index 0 [concat [dict get $::fills $y] $inserted]]
}

# -----------------------------------------------------------------------------
# Cells and nets of the patch
# -----------------------------------------------------------------------------

proc patch_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc old_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 302 "Net $name of the patch is not in the database."
  }
  return $net
}

proc register_pin_net { name pin } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 303 "Register $name of the patch is not in the database."
  }
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 304 "$name/$pin is not connected."
  }
  return $net
}

# Logic cells whose outputs drive nothing
proc unloaded_cells { } {
  set names {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [regexp {^sg13g2_(fill|antenna|tie)} [$master getName]] } {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        set net [$iterm getNet]
        if { $net != "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0) } {
          incr loads
        }
      }
    }
    if { $outputs > 0 && $loads == 0 } {
      lappend names [$inst getName]
    }
  }
  return $names
}

set unloaded_before [dict create]
foreach name [unloaded_cells] {
  dict set unloaded_before $name 1
}

global_route -start_incremental

set touched [dict create]
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name x y pins
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 305 "Cell $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend new_insts $inst
  take_site $inst [dbu $x] [dbu $y]
  foreach {pin kind value} $pins {
    switch $kind {
      old   { set net [old_net $value] }
      new   { set net [patch_net $value] }
      clock { set net [register_pin_net $value CLK] }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

foreach entry $eco_reconnect {
  lassign $entry name pin kind value
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [expr { $kind == "old" ? [old_net $value] : [patch_net $value] }]
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Each new scan register joins the chain of its nearest neighbour on the
# same clock, just ahead of it
set chained {}
foreach entry $eco_scan {
  lassign $entry name neighbour
  set inst [$::block findInst $name]
  set sibling [$::block findInst $neighbour]
  set sibling_in [$sibling findITerm SCD]
  set previous [$sibling_in getNet]
  if { $previous == "NULL" } {
    utl::error FLW 306 "$neighbour is on no scan chain."
  }
  set output [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $previous
  $sibling_in disconnect
  $sibling_in connect $output
  foreach net [list $previous $output] {
    dict set touched [$net getName] $net
  }
  lappend chained "$name before $neighbour"
}

# -----------------------------------------------------------------------------
# Cells left without loads
# -----------------------------------------------------------------------------

# Logic of the released layout that drove only the replaced inputs is
# removed, cone by cone, and filler cells take its sites. Its input nets lose
# a load and are routed again.
set removed {}
set sweeping 1
while { $sweeping } {
  set sweeping 0
  foreach name [unloaded_cells] {
    if { [dict exists $unloaded_before $name] || [string match "${::prefix}_*" $name] } {
      continue
    }
    set inst [$::block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend nets $net
      }
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    lappend removed $name
    odb::dbInst_destroy $inst
    fill_gap $x $y $width
    foreach net $nets {
      if { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] $net
      }
    }
    set sweeping 1
  }
}

global_connect

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
dict for {name net} $touched {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::reports/congestion.rpt
check_placement -verbose

# Judged at global route, as every layout is, before detailed routing: no
# congestion, and slack within the route check's limits
source $::env(DESIGN_DIR)/report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set figures [stage_figures eco_grt]
if { [file exists $::reports/congestion.rpt]
     && [regexp -nocase {violation type} [exec cat $::reports/congestion.rpt]] } {
  utl::error FLW 307 "The incremental global route left congestion."
}
if { [dict get $figures setup_wns_slow_ns] < -0.36 || [dict get $figures hold_wns_fast_ns] < -0.02
     || [dict get $figures hold_wns_slow_ns] < -0.02 } {
  utl::error FLW 308 "Slack at global route is beyond the route check's limits."
}

set route_args [list -output_drc $::reports/route_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rules again
check_antennas -report_file $::reports/antennas.log

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set file [open $::reports/patch_summary.txt w]
puts $file [format "%-24s %d" cells_added [llength $new_insts]]
puts $file [format "%-24s %d" fillers_removed [llength $::fill_removed]]
puts $file [format "%-24s %d" fillers_added $::fill_added]
puts $file [format "%-24s %d" nets_touched [dict size $touched]]
puts $file [format "%-24s %d" cells_removed [llength $removed]]
puts $file "scan insertions"
foreach line $chained {
  puts $file "  $line"
}
puts $file "cells removed"
foreach name $removed {
  puts $file "  $name"
}
close $file
puts [exec cat $::reports/patch_summary.txt]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
