# =============================================================================
# handoff_views.tcl : abstract, netlists and corner parasitics of the block
# =============================================================================

read_db $::env(HANDOFF_DB)

set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_NAME)
set tech [ord::get_db_tech]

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

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The flow's setRC.tcl stores 2 ohm cuts in the database, and sign-off
# extracts with the technology LEF's values. Those are put back first.
set lef [open $::env(TECH_LEF)]
set layer ""
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    set db_layer [$tech findLayer $layer]
    if { $db_layer ne "NULL" && [$db_layer getType] eq "CUT" } {
      $db_layer setResistance $ohms
      puts "Cut $layer: $ohms ohm"
    }
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/${top}_nominal.spef
write_spef $nominal

# The rules hold one model. The corner files scale its capacitance through
# the SPEF unit and keep the resistance, as sign-off's corner parasitics do.
foreach {corner scale} $::env(HANDOFF_RC_SCALE) {
  set source [open $nominal]
  set target [open $out/${top}_$corner.spef w]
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
