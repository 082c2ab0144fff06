# =============================================================================
# pdn.tcl : core power grid and SRAM straps
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Metal1 rails, TopMetal1 straps north-south, TopMetal2 straps east-west.
# The block's supply pins are the TopMetal2 straps and ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths 5.0 -spacings 2.0 -core_offsets 4.5

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run north-south on Metal4,
# VDD! only in the lower third and VDDARRAY! only above it. Metal5 straps at a
# 10 um step cross all of them and reach TopMetal1, and leave three quarters of
# the Metal5 tracks over the SRAM free for signals.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend sram_masters "^[$master getName]\$"
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
  -halo 0 -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 20.0 -offset 6.0 \
  -starts_with GROUND

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
