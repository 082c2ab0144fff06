# =============================================================================
# floorplan_g150.tcl : floorplan of the 150 MHz grade
# =============================================================================

source $::env(DESIGN_DIR)/floorplan.tcl

# -----------------------------------------------------------------------------
# Channel under u_result
# -----------------------------------------------------------------------------

# The channel between u_coeff1 and u_result carries the wires of u_coeff1's
# pins to the gap column at its west end, and release 1.1's placement leaves
# it all but empty. At the grade's clock the global placer filled it with
# some 350 cells of the rotator's logic, whose wires then climbed past
# u_result's west end and left every overflow of the first global routes in
# the gcells there. With the channel kept free the global placer moved the
# rotator onto that end instead, where one edge still overflowed. The channel
# and a zone of eight gcells round the west end are therefore kept free
# during global placement only (flow/global_place_g150.tcl opens them again),
# so that the rotator is placed away from the end and the buffers of
# u_coeff1's pins can still stand in the channel. A strip of two gcells at
# the west end of u_result stays free of cells.
set strip_um 14.4
set result [dict get [sram_roles] u_result]
set coeff [dict get [sram_roles] u_coeff1]
lassign [inst_box $result] x0 y0 x1 y1
lassign [inst_box $coeff] cx0 cy0 cx1 cy1
set top [expr { $y1 + $::env(MACRO_HALO_UM) }]
set corner_um 57.6
set keepouts [list \
  [list [expr { $x0 - $strip_um }] $cy1 $x1 $y0] \
  [list [expr { $x0 - $corner_um }] $cy1 [expr { $x0 - $strip_um }] [expr { $top + $corner_um }]] \
  [list [expr { $x0 - $strip_um }] $y0 $x0 $top]]
foreach box $keepouts {
  lassign $box bx0 by0 bx1 by1
  odb::dbBlockage_create $::block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  puts [format "Keep-out at u_result: %.2f %.2f %.2f %.2f" {*}$box]
}
