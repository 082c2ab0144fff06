# =============================================================================
# scan_swap.tcl : every flip-flop becomes its mux-D scan twin
# =============================================================================

# The grid must not exist yet: the swap runs before the power grid step.
# Each twin (sg13g2_sdf*) keeps the flop's pins and adds SCE and SCD. SCE
# goes to scan_en. SCD takes the flop's own Q, so that shift holds every
# flop and no wire pulls the flops together, until the chains are stitched
# after global placement.

set db [ord::get_db]
set scan_enable [[$::block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 130 "Port scan_en has no net."
}

set swapped [dict create]
foreach inst [$::block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(df\w+)$} $master_name -> base] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$base]
  if { $twin == "NULL" } {
    utl::error FLW 131 "[plain_name $inst] is a $master_name, which has no scan twin."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] && [$net getSigType] != "POWER" \
         && [$net getSigType] != "GROUND" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable

  set q [$flop findITerm Q]
  if { [$q getNet] == "NULL" } {
    set q_net [odb::dbNet_create $::block "${name}_scan_q"]
    $q connect $q_net
  }
  [$flop findITerm SCD] connect [$q getNet]

  dict incr swapped "$master_name -> sg13g2_s$base"
}

dict for {pair count} $swapped {
  puts [format "Scan swap: %6d  %s" $count $pair]
}
