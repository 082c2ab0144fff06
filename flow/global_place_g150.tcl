# =============================================================================
# global_place_g150.tcl : the grade's channel opened after global placement
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

# The keep-outs of the channel under u_result and round its west end serve
# global placement alone. Repair and legalization may place buffers there.
set strip_um 14.4
set result [dict get [sram_roles] u_result]
set coeff [dict get [sram_roles] u_coeff1]
lassign [inst_box $result] x0 y0 x1 y1
lassign [inst_box $coeff] cx0 cy0 cx1 cy1
set corner_um 57.6
set top [expr { $y1 + $::env(MACRO_HALO_UM) }]
set boxes [list \
  [list [dbu [expr { $x0 - $strip_um }]] [dbu $cy1] [dbu $x1] [dbu $y0]] \
  [list [dbu [expr { $x0 - $corner_um }]] [dbu $cy1] [dbu [expr { $x0 - $strip_um }]] \
    [dbu [expr { $top + $corner_um }]]]]
set opened 0
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes } {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if { $opened != [llength $boxes] } {
  utl::error FLW 321 "Found $opened of the [llength $boxes] keep-outs round u_result to open."
}
puts "Channel and west end of u_result opened"

# Spare cells join before the stitch, so that the chains take their flops
if { [info exists ::env(SPARE_SCRIPT)] && $::env(SPARE_SCRIPT) ne "" } {
  source $::env(SPARE_SCRIPT)
}

source $::env(DESIGN_DIR)/scan_stitch.tcl
