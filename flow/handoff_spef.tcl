# =============================================================================
# handoff_spef.tcl : corner parasitics of the routed block
# =============================================================================

# The routed DEF is read on the kit's LEF files, so that every layer and cut
# carries the technology LEF's resistance and capacitance, as at sign-off
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_db $::env(HANDOFF_OPEN_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_nominal.spef
write_spef $nominal

# -----------------------------------------------------------------------------
# Corner files
# -----------------------------------------------------------------------------

# The rules hold one model. The corner files scale its capacitance through
# the SPEF unit and keep the resistance, as sign-off's corner parasitics do.
foreach {corner scale} $::env(HANDOFF_RC_SCALE) {
  set source [open $nominal]
  set target [open $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit] } {
      puts $target "*C_UNIT [expr { $value * $scale }] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  if { !$scaled } {
    utl::error FLW 201 "$nominal has no *C_UNIT line."
  }
  fcopy $source $target
  close $source
  close $target
  puts "Parasitics $corner: capacitance times $scale"
}
