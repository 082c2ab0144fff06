# =============================================================================
# synth_change.tcl : gatesyn mapping of an ECO change onto spare kinds
# =============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(CHANGE_DIR)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the kinds that a spare set holds may be used
set spare_kinds [split $::env(CHANGE_KINDS)]
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if {[lsearch -exact $spare_kinds $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

read_rtl -top $::env(CHANGE_TOP) $::env(CHANGE_RTL)
synthesize
write_netlist $out/$::env(CHANGE_TOP).v
report_cell_usage > $out/cell_usage.txt
