# =============================================================================
# handoff_views.tcl : abstract and netlists of the routed block
# =============================================================================

read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

write_verilog $out/$top.v

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] } {
      lappend physical [$master getName]
    }
  }
}
puts "Physical-only cells left out: [lsort $physical]"
write_verilog -remove_cells $physical $out/${top}_timing.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer in use over the die is blocked whole, so top-level routing
# keeps off the block (XTE integration notes, section 5)
write_abstract_lef -bloat_occupied_layers $out/$top.lef
