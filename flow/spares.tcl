# =============================================================================
# spares.tcl : spare cell sets spread over the core
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# SPARE_LOGIC holds kind, master and count per set. The flops, their clock
# gate and their reset buffer come with every set.
set reach_um     $::env(SPARE_REACH_UM)
set clearance_um $::env(SPARE_CONE_CLEARANCE_UM)
set flop_count   $::env(SPARE_FLOPS)
set flop_master  sg13g2_sdfrbpq_1
set gate_master  sg13g2_slgcp_1
set reset_master sg13g2_buf_1
set tie_master   sg13g2_tielo
set tie_loads    8

set logic {}
foreach {kind master count} $::env(SPARE_LOGIC) {
  lappend logic [list $kind $master $count]
}

# -----------------------------------------------------------------------------
# Nets the sets join
# -----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set clock_net [[$::block findBTerm core_clk] getNet]
set scan_net  [[$::block findBTerm scan_en] getNet]
if { $clock_net == "NULL" || $scan_net == "NULL" } {
  utl::error FLW 360 "Ports core_clk and scan_en must have nets."
}

# The register file's reset, traced back through buffers to its source
set reset_net ""
foreach inst [$::block getInsts] {
  if { [regexp {^u_regs[./]} [plain_name $inst]] && [$inst findITerm RESET_B] != "NULL" } {
    set reset_net [[$inst findITerm RESET_B] getNet]
    break
  }
}
if { $reset_net == "" || $reset_net == "NULL" } {
  utl::error FLW 361 "No reset net found on the register file's flops."
}
while { [set driver [driver_of $reset_net]] != "" \
          && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]] } {
  set reset_net [[[$driver getInst] findITerm A] getNet]
}
puts "Spare sets: clock [plain_name $clock_net], reset [plain_name $reset_net], scan enable [plain_name $scan_net]"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Set centres keep a set's half width (15 um) from the macros and the
# keep-outs on their pin edges, and the clearance plus that from the cells
# of east_ready's cone, so that no set crowds the port's paths
set extent_um 15.0
set ::keepouts {}
set ::macro_boxes {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend ::macro_boxes [list $x0 $y0 $x1 $y1]
    lappend ::keepouts [list [expr { $x0 - $extent_um }] [expr { $y0 - $extent_um }] \
                             [expr { $x1 + $extent_um }] [expr { $y1 + $extent_um }]]
  }
}
set ::blockage_boxes {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blockage_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend ::keepouts [list [expr { [um [$box xMin]] - $extent_um }] [expr { [um [$box yMin]] - $extent_um }] \
                           [expr { [um [$box xMax]] + $extent_um }] [expr { [um [$box yMax]] + $extent_um }]]
}

set cone {}
set seen [dict create]
set front [list [[$::block findBTerm east_ready] getNet]]
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [dict exists $seen $inst] } {
        continue
      }
      dict set seen $inst 1
      if { [[$inst getMaster] getType] == "BLOCK" || [$inst findITerm CLK] != "NULL" } {
        continue
      }
      lappend cone $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set cone_um [expr { $clearance_um + $extent_um }]
foreach inst $cone {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend ::keepouts [list [expr { $x0 - $cone_um }] [expr { $y0 - $cone_um }] \
                         [expr { $x1 + $cone_um }] [expr { $y1 + $cone_um }]]
}
puts "Spare sets: east_ready cone of [llength $cone] cells, set centres kept $cone_um um clear"

# -----------------------------------------------------------------------------
# Set centres
# -----------------------------------------------------------------------------

# The reach counts to a set's centre, which the rows and sites move by up to
# a few microns, so the centres cover every site within 10 um less
set cover_um [expr { $reach_um - 10.0 }]
set boxes_file $::env(RESULTS_DIR)/spare_boxes.txt
set centres_file $::env(RESULTS_DIR)/spare_centres.txt
set file [open $boxes_file w]
puts $file "core [core_box]"
foreach box $::macro_boxes {
  puts $file "macro $box"
}
foreach box $::blockage_boxes {
  puts $file "blockage $box"
}
foreach box $::keepouts {
  puts $file "keepout $box"
}
close $file
puts [exec $::env(PYTHON) $::env(PROJECT_ROOT)/scripts/spare_sites.py $boxes_file $centres_file --cover-um $cover_um \
  --edge-um $extent_um --row-gap-um 25]

set centres {}
set file [open $centres_file]
foreach line [split [string trim [read $file]] "\n"] {
  lappend centres $line
}
close $file

# -----------------------------------------------------------------------------
# Sets
# -----------------------------------------------------------------------------

# Each cell goes onto a row and its site grid, in the row's orientation,
# and stays where it is put. Legalization then moves the design's cells
# round the set, which keeps every set within its extent.
set ::rows {}
foreach row [$::block getRows] {
  lappend ::rows [list [lindex [$row getOrigin] 1] [$row getOrient] [lindex [$row getOrigin] 0] \
                       [[$row getSite] getWidth]]
}
set ::rows [lsort -integer -index 0 $::rows]

proc new_inst { master name x y } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    utl::error FLW 363 "Master $master is not in the library."
  }
  set best ""
  foreach row $::rows {
    if { $best eq "" || abs([lindex $row 0] - [dbu $y]) < abs([lindex $best 0] - [dbu $y]) } {
      set best $row
    }
  }
  lassign $best row_y orient row_x site
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setOrient $orient
  $inst setLocation [expr { $row_x + round(([dbu $x] - $row_x) / double($site)) * $site }] $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

set set_index 0
set created 0
foreach centre $centres {
  lassign $centre x y
  set prefix "spare_${set_index}"

  # Cells in five rows of about 24 um round the centre
  set cells {}
  for { set bit 0 } { $bit < $flop_count } { incr bit } {
    lappend cells [list flop_$bit $flop_master]
  }
  lappend cells [list clock_gate $gate_master] [list reset_buffer $reset_master]
  foreach item $logic {
    lassign $item kind master count
    for { set index 0 } { $index < $count } { incr index } {
      lappend cells [list ${kind}_$index $master]
    }
  }

  set insts [dict create]
  set row_width 24.0
  set cursor 0.0
  set row 0
  foreach cell $cells {
    lassign $cell role master
    set width [um [[[ord::get_db] findMaster $master] getWidth]]
    if { $cursor + $width > $row_width } {
      set cursor 0.0
      incr row
    }
    set px [expr { $x - $row_width / 2.0 + $cursor }]
    set py [expr { $y + ($row - 2) * 3.78 }]
    dict set insts $role [new_inst $master ${prefix}_$role $px $py]
    set cursor [expr { $cursor + $width + 0.96 }]
  }

  # Clock, reset and scan enable
  set gated [odb::dbNet_create $::block ${prefix}_clock]
  set reset [odb::dbNet_create $::block ${prefix}_reset]
  set gate [dict get $insts clock_gate]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SCE] connect $scan_net
  [$gate findITerm GCLK] connect $gated
  set buffer [dict get $insts reset_buffer]
  [$buffer findITerm A] connect $reset_net
  [$buffer findITerm X] connect $reset
  for { set bit 0 } { $bit < $flop_count } { incr bit } {
    set flop [dict get $insts flop_$bit]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $scan_net
  }

  # The gate's enable is held low by the set's first flop, which reset
  # clears and whose D is tied low. The timer reads a clock gate whose enable
  # is tied to a constant as a constant output, in shift mode too, which
  # would leave the set's flops and the chain after them untimed.
  set hold [odb::dbNet_create $::block ${prefix}_hold]
  [[dict get $insts flop_0] findITerm Q] connect $hold
  [$gate findITerm GATE] connect $hold

  # Tied inputs, at most eight on each tie cell
  set tied {}
  for { set bit 0 } { $bit < $flop_count } { incr bit } {
    lappend tied [[dict get $insts flop_$bit] findITerm D]
  }
  foreach item $logic {
    lassign $item kind master count
    for { set index 0 } { $index < $count } { incr index } {
      set tied [concat $tied [input_pins [dict get $insts ${kind}_$index]]]
    }
  }
  set held {}
  set tie_index 0
  for { set first 0 } { $first < [llength $tied] } { incr first $tie_loads } {
    set px [expr { $x + $row_width / 2.0 + 1.0 }]
    set py [expr { $y + ($tie_index - 2) * 3.78 }]
    set tie [new_inst $tie_master ${prefix}_tie_$tie_index $px $py]
    set low [odb::dbNet_create $::block ${prefix}_low_$tie_index]
    [$tie findITerm L_LO] connect $low
    foreach pin [lrange $tied $first [expr { $first + $tie_loads - 1 }]] {
      $pin connect $low
    }
    lappend held $tie $low
    incr tie_index
  }

  # Placement repair would rebuild the reset net and merge the tie nets.
  # Only the flops and the clock gate stay free for the tree builder, which
  # stops on a dont_touch sink, and the reset buffer, whose input net is
  # buffered again.
  dict for {role inst} $insts {
    if { ![regexp {^(flop_[0-9]+|clock_gate|reset_buffer)$} $role] } {
      lappend held $inst
    }
  }
  foreach object [concat $held [list $reset]] {
    $object setDoNotTouch 1
  }

  incr created [expr { [dict size $insts] + $tie_index }]
  incr set_index
}

# Supplies of the new cells
global_connect

# The sets add about 14,000 um2 of fixed cells to a placed design. An
# incremental placement with the flow's density and routability settings
# moves the design's cells out of their way, so that legalization does not
# pack the displaced cells into the routing round each set.
global_placement -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[expr { $::env(GPL_ROUTABILITY_DRIVEN) ? "-routability_driven" : "" }] {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]

puts [format "Spare sets: %d sets, %d cells, %d flops" $set_index $created [expr { $set_index * $flop_count }]]
