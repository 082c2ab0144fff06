# =============================================================================
# macros.tcl : SRAM rows, orientations and pin-edge keep-outs
# =============================================================================

set roles [sram_roles]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr { $core_x1 - $core_x0 }]

proc macro_width { inst } {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height { inst } {
  return [um [[$inst getMaster] getHeight]]
}

# SRAM pins lie on the master's south edge: R0 faces them south, MX north
proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Arrangement
# -----------------------------------------------------------------------------

set gap_minimum 40.0
set channel     60.0
set corridor    80.0

set bank0  [dict get $roles u_bank0]
set bank1  [dict get $roles u_bank1]
set bank2  [dict get $roles u_bank2]
set bank3  [dict get $roles u_bank3]
set coeff0 [dict get $roles u_coeff0]
set coeff1 [dict get $roles u_coeff1]
set result [dict get $roles u_result]

set row_length [expr { [macro_width $bank0] + [macro_width $bank1] + [macro_width $coeff0] }]
set gap [expr { $core_width - $row_length }]

if { $gap >= $gap_minimum } {
  set arrangement rows
  set reason [format "the core is %.2f um wide, which holds the %.2f um rows with a %.2f um gap" \
    $core_width $row_length $gap]
} elseif { $gap >= $gap_minimum / 2 } {
  set arrangement east_band
  set reason [format "the core is %.2f um wide, so a %.2f um row leaves only %.2f um of gap" \
    $core_width $row_length $gap]
} else {
  utl::error FLW 110 [format "Core width %.2f um cannot hold the north row of %.2f um." \
    $core_width $row_length]
}

# -----------------------------------------------------------------------------
# North row: banks from the west edge, u_coeff0 on the east edge, pins south
# -----------------------------------------------------------------------------

set north_y [expr { $core_y1 - [macro_height $bank0] }]
put_macro $bank0 $core_x0 $north_y R0
put_macro $bank1 [expr { $core_x0 + [macro_width $bank0] }] $north_y R0
put_macro $coeff0 [expr { $core_x1 - [macro_width $coeff0] }] \
  [expr { $core_y1 - [macro_height $coeff0] }] R0

# -----------------------------------------------------------------------------
# South row and east band
# -----------------------------------------------------------------------------

put_macro $bank2 $core_x0 $core_y0 MX
put_macro $bank3 [expr { $core_x0 + [macro_width $bank2] }] $core_y0 MX
set bank_row_end [expr { $core_x0 + [macro_width $bank2] + [macro_width $bank3] }]

if { $arrangement == "rows" } {
  # u_coeff1 closes the south row. u_result lies above it with a channel for
  # u_coeff1's port logic, and keeps an east corridor unless that would push
  # it west of the gap column.
  put_macro $coeff1 [expr { $core_x1 - [macro_width $coeff1] }] $core_y0 MX
  set result_x [expr { max($core_x1 - $corridor - [macro_width $result], $bank_row_end) }]
  set result_y [expr { $core_y0 + [macro_height $coeff1] + $channel }]
  put_macro $result $result_x $result_y MX
} else {
  # u_result (pins south) and u_coeff1 (pins north) stand back to back in
  # the east band, u_coeff1 facing u_coeff0 across the output stage. The pair
  # clears the south row by a channel, since the band overlaps the banks.
  set band_x [expr { $core_x1 - $corridor - [macro_width $coeff1] }]
  set result_y [expr { $core_y0 + [macro_height $bank3] + $channel }]
  put_macro $result [expr { $core_x1 - $corridor - [macro_width $result] }] $result_y R0
  put_macro $coeff1 $band_x [expr { $result_y + [macro_height $result] }] MX
}

puts [format "Macro arrangement: %s, because %s." $arrangement $reason]
foreach role [lsort [dict keys $roles]] {
  set inst [dict get $roles $role]
  lassign [inst_box $inst] x0 y0 x1 y1
  puts [format "  %-9s %-4s %9.2f %9.2f %9.2f %9.2f" $role [$inst getOrient] $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Keep-outs on the pin edges
# -----------------------------------------------------------------------------

set halo $::env(MACRO_HALO_UM)
dict for {role inst} $roles {
  lassign [inst_box $inst] x0 y0 x1 y1
  if { [$inst getOrient] == "R0" } {
    set strip [list $x0 [expr { max($y0 - $halo, $core_y0) }] $x1 $y0]
  } else {
    set strip [list $x0 $y1 $x1 [expr { min($y1 + $halo, $core_y1) }]]
  }
  lassign $strip sx0 sy0 sx1 sy1
  odb::dbBlockage_create $::block [dbu $sx0] [dbu $sy0] [dbu $sx1] [dbu $sy1]
}
