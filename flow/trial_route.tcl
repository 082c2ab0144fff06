# =============================================================================
# trial_route.tcl : changed nets routed around held wiring, then spliced
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set trial $::env(TRIAL_DIR)
file mkdir $trial/reports
read_def $trial/edited.def
source $::env(DESIGN_DIR)/common.tcl

set changed [dict create]
set file [open $trial/changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if { [$::block findNet $name] == "NULL" } {
    utl::error FLW 411 "Changed net $name is not in the edited DEF."
  }
  dict set changed $name 1
}
close $file

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

# The router moves the wires of neighbours even when they are FIXED or
# dont_touch. Every other net is made special, with its shapes copied as
# special wires, so that the router takes them as fixed obstacles.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_boxes 0
foreach net [$::block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "Held: [llength $held] nets, $held_boxes shapes"

# Metal fill is not seen by the router, so the fill on the signal layers
# near the changed nets becomes routing obstructions of this session only
set margin [dbu $::env(TRIAL_FILL_MARGIN_UM)]
set window ""
dict for {name flag} $changed {
  foreach iterm [[$::block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if { $window == "" } {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
                       [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    }
  }
}
lassign $window x0 y0 x1 y1
set x0 [expr { $x0 - $margin }]
set y0 [expr { $y0 - $margin }]
set x1 [expr { $x1 + $margin }]
set y1 [expr { $y1 + $margin }]
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstructions 0
foreach fill [$::block getFills] {
  set layer [$fill getTechLayer]
  set level [$layer getRoutingLevel]
  set box [$fill getRect]
  if { $level < 1 || $level > $top || [$box xMax] < $x0 || [$box xMin] > $x1
       || [$box yMax] < $y0 || [$box yMin] > $y1 } {
    continue
  }
  odb::dbObstruction_create $::block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructions
}
puts [format "Fill: %d shapes held as obstructions in %.1f %.1f %.1f %.1f" \
        $obstructions [um $x0] [um $y0] [um $x1] [um $y1]]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $trial/reports/trial_congestion.rpt
detailed_route -output_drc $trial/reports/trial_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 20 -verbose 1

# Held nets are special here, so only the changed nets are judged
check_antennas -report_file $trial/reports/trial_antennas.log

# Every changed net must be routed, and within the window that holds its fill
set outside 0
dict for {name flag} $changed {
  set net [$::block findNet $name]
  if { [llength [$net getITerms]] < 2 } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    utl::error FLW 412 "Changed net $name has no wiring after detailed routing."
  }
  set box [$wire getBBox]
  if { [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1 } {
    puts "Net $name leaves the fill window"
    incr outside
  }
}
if { $outside > 0 } {
  utl::error FLW 413 "$outside changed nets leave the window whose fill the router saw."
}
# Held shapes include odd-sized patches that DEF cannot write as special
# wires. The held nets are released unrouted, since only the changed nets'
# entries are taken from this DEF.
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $trial/rerouted.def

# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------

# The trial DEF is the edited DEF, text for text, with the NETS entries of
# the changed nets taken from the scratch session's DEF
proc net_entries { path } {
  set entries [dict create]
  set file [open $path]
  set inside 0
  set name ""
  while { [gets $file line] >= 0 } {
    if { !$inside } {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if { [regexp {^END NETS} $line] } {
      break
    }
    if { $name == "" && [regexp {^\s*-\s+(\S+)} $line -> name] } {
      set text {}
    }
    lappend text $line
    if { [regexp {;\s*$} $line] } {
      dict set entries $name $text
      set name ""
    }
  }
  close $file
  return $entries
}

set routed [dict filter [net_entries $trial/rerouted.def] script {name text} { dict exists $changed $name }]
set source [open $trial/edited.def]
set target [open $trial/6_final.def w]
set inside 0
set skipping 0
set spliced 0
while { [gets $source line] >= 0 } {
  if { $skipping } {
    set skipping [expr { ![regexp {;\s*$} $line] }]
    continue
  }
  if { !$inside } {
    set inside [regexp {^NETS [0-9]+ ;} $line]
  } elseif { [regexp {^END NETS} $line] } {
    set inside 0
  } elseif { [regexp {^\s*-\s+(\S+)} $line -> name] && [dict exists $routed $name] } {
    puts $target [join [dict get $routed $name] "\n"]
    set skipping [expr { ![regexp {;\s*$} $line] }]
    incr spliced
    continue
  }
  puts $target $line
}
close $source
close $target
if { $spliced != [dict size $changed] || [dict size $routed] != [dict size $changed] } {
  utl::error FLW 414 "Spliced $spliced of [dict size $changed] changed nets, the scratch DEF holds [dict size $routed]."
}
puts "Spliced: $spliced nets into $trial/6_final.def"
