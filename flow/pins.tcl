# =============================================================================
# pins.tcl : block pins by interface and edge
# =============================================================================

set roles [sram_roles]
set die [$::block getDieArea]
set ::die_x0 [um [$die xMin]]
set ::die_y0 [um [$die yMin]]
set ::die_x1 [um [$die xMax]]
set ::die_y1 [um [$die yMax]]

set side_pitch  2.0
set track_pitch 0.48

# Ports of each edge, by name pattern
set edges {
  west  {west_* scan_in*}
  east  {east_* scan_out*}
  north {s_axi_* irq_done}
  south {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode}
}

set ports [dict create west {} east {} north {} south {}]
foreach bterm [$::block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [plain_name $bterm]
  set found ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set found $edge
      }
    }
  }
  if { $found == "" } {
    utl::error FLW 120 "Port $name has no edge."
  }
  dict lappend ports $found [$bterm getName]
}

# Pins evenly spaced from low to high along an edge, alternating layers
proc spread_pins { names edge layers low pitch } {
  set position $low
  set index 0
  foreach name [lsort -dictionary $names] {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west  { set location [list $::die_x0 $position] }
      east  { set location [list $::die_x1 $position] }
      north { set location [list $position $::die_y1] }
      south { set location [list $position $::die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $pitch }]
    incr index
  }
}

# First position of evenly spaced pins centred on a stretch
proc centred_start { low high count pitch } {
  return [expr { ($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0 }]
}

# -----------------------------------------------------------------------------
# West and east: between the macro rows, centred on the middle band
# -----------------------------------------------------------------------------

lassign [inst_box [dict get $roles u_bank2]] - - - south_top
lassign [inst_box [dict get $roles u_bank0]] - north_bottom - -
lassign [inst_box [dict get $roles u_result]] - - - result_top
lassign [inst_box [dict get $roles u_coeff1]] - - - coeff1_top

set west [dict get $ports west]
spread_pins $west west $::env(PIN_LAYER_EAST_WEST) \
  [centred_start $south_top $north_bottom [llength $west] $side_pitch] $side_pitch

# East pins face the output stage, above the east band and below u_coeff0
set east [dict get $ports east]
set band_top [expr { max($result_top, $coeff1_top) }]
spread_pins $east east $::env(PIN_LAYER_EAST_WEST) \
  [centred_start $band_top $north_bottom [llength $east] $side_pitch] $side_pitch

# -----------------------------------------------------------------------------
# North and south: in the gap column east of the banks
# -----------------------------------------------------------------------------

lassign [inst_box [dict get $roles u_bank1]] - - north_gap_x0 -
lassign [inst_box [dict get $roles u_coeff0]] north_gap_x1 - - -

lassign [inst_box [dict get $roles u_bank3]] - - south_gap_x0 -
lassign [inst_box [dict get $roles u_coeff1]] south_gap_x1 coeff1_y0 - -

# With u_coeff1 in the east band the south row ends at the banks, and the
# pins sit just east of them
if { $coeff1_y0 > [lindex [core_box] 1] } {
  set south_gap_x1 [expr { $south_gap_x0 + 40.0 }]
}

# The AXI pins alternate between the vertical layers, each pin at least two
# tracks from the next one on its layer, and spill over the row ends where
# the gap is too narrow
set layers $::env(PIN_LAYER_NORTH_SOUTH)
set north [dict get $ports north]
set north_pitch [expr { ($north_gap_x1 - $north_gap_x0 - 4.0) / [llength $north] }]
set north_pitch [expr { max(min($north_pitch, 2.0), 2 * $track_pitch / [llength $layers]) }]
spread_pins $north north $layers \
  [centred_start $north_gap_x0 $north_gap_x1 [llength $north] $north_pitch] $north_pitch

set south [dict get $ports south]
spread_pins $south south [lindex $layers 0] \
  [centred_start $south_gap_x0 $south_gap_x1 [llength $south] 4.0] 4.0
