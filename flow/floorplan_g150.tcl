# =============================================================================
# floorplan_g150.tcl : floorplan of the 150 MHz grade
# =============================================================================

source $::env(DESIGN_DIR)/floorplan.tcl

# -----------------------------------------------------------------------------
# Channel under u_result
# -----------------------------------------------------------------------------

# The channel between u_coeff1 and u_result carries the wires of u_coeff1's
# pins to the gap column at its west end, and release 1.1's placement leaves
# it all but empty. At the grade's clock the placer filled it with some 350
# cells of the rotator's logic, whose wires then climbed past u_result's west
# end and left every overflow of the first global routes in the gcells there.
# The channel and a strip of two gcells at that end are kept free of cells.
set strip_um 14.4
set result [dict get [sram_roles] u_result]
set coeff [dict get [sram_roles] u_coeff1]
lassign [inst_box $result] x0 y0 x1 y1
lassign [inst_box $coeff] cx0 cy0 cx1 cy1
set top [expr { $y1 + $::env(MACRO_HALO_UM) }]
set keepouts [list \
  [list [expr { $x0 - $strip_um }] $cy1 $x1 $y0] \
  [list [expr { $x0 - $strip_um }] $y0 $x0 $top]]
foreach box $keepouts {
  lassign $box bx0 by0 bx1 by1
  odb::dbBlockage_create $::block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  puts [format "Keep-out at u_result: %.2f %.2f %.2f %.2f" {*}$box]
}
