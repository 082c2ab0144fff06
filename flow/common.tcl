# =============================================================================
# common.tcl : database helpers shared by the layout hooks
# =============================================================================

# The flow sources this hook inside a procedure, so shared values live in ::

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc dbu { value } {
  return [expr { round($value * $::dbu) }]
}

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

# Instance of each SRAM by its place in the design (u_bank0 .. u_coeff1)
proc sram_roles { } {
  set masters {
    u_bank   RM_IHPSG13_1P_256x48_c2_bm_bist
    u_result RM_IHPSG13_1P_64x64_c2_bm_bist
    u_coeff  RM_IHPSG13_1P_256x64_c2_bm_bist
  }
  set roles [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    if { ![regexp {^((u_bank|u_coeff)[0-9]|u_result)[./]} [plain_name $inst] -> role unit] } {
      utl::error FLW 101 "Macro [plain_name $inst] has no place in the floorplan."
    }
    if { $unit == "" } {
      set unit $role
    }
    if { $master != [dict get $masters $unit] } {
      utl::error FLW 102 "$role is a $master, not a [dict get $masters $unit]."
    }
    dict set roles $role $inst
  }
  foreach role {u_bank0 u_bank1 u_bank2 u_bank3 u_result u_coeff0 u_coeff1} {
    if { ![dict exists $roles $role] } {
      utl::error FLW 103 "No macro found for $role."
    }
  }
  return $roles
}

proc core_box { } {
  set core [$::block getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc inst_box { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
