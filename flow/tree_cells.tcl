# =============================================================================
# tree_cells.tcl : clock tree cells of a stage by clock and level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_DB) $::env(TREE_SDC)
source $::env(DESIGN_DIR)/common.tcl

set table_path $::env(TREE_TABLE)
file mkdir [file dirname $table_path]

proc cell_role { master } {
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    return sram
  }
  if { [regexp {^sg13g2_s?lgcp_} $name] } {
    return gate
  }
  if { [regexp {^sg13g2_(buf|inv|dlygate)} $name] } {
    return buffer
  }
  if { [$master isSequential] } {
    return flop
  }
  return other
}

proc net_length { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    return [expr { [$wire getLength] / double([$::block getDbUnitsPerMicron]) }]
  }
  set box [$net getTermBBox]
  if { $box == "NULL" } {
    return 0.0
  }
  return [expr { ([$box dx] + [$box dy]) / double([$::block getDbUnitsPerMicron]) }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk each clock from its port. A gate's net and everything below it is
# gated, and owned by the first gate met on the way down.
set rows {}
set downstream [dict create]

proc walk { net clock gate_name depth } {
  global rows downstream
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name $inst]
    set role [cell_role [$inst getMaster]]
    switch -- $role {
      buffer {
        set out [output_net $inst]
        set below [walk $out $clock $gate_name [expr { $depth + 1 }]]
        dict set downstream $name $below
        lappend rows [list $name [[$inst getMaster] getName] $clock buffer $gate_name $depth \
                        [llength [$out getITerms]] [net_length $out] $below]
        set found [concat $found $below]
      }
      gate {
        if { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] ne "CLK" } {
          continue
        }
        set out [output_net $inst]
        set owner [expr { $gate_name eq "" ? $name : $gate_name }]
        set below [walk $out $clock $owner [expr { $depth + 1 }]]
        set kind [expr { $gate_name eq "" ? "gate" : "inner_gate" }]
        lappend rows [list $name [[$inst getMaster] getName] $clock $kind $gate_name $depth \
                        [llength [$out getITerms]] [net_length $out] $below]
        lappend found "gate:$name"
      }
      flop - sram {
        lappend rows [list $name [[$inst getMaster] getName] $clock $role $gate_name $depth 0 0.0 {}]
        lappend found [expr { $gate_name eq "" ? "ungated_$role" : "gated_$role" }]
      }
      default {
        utl::error FLW 331 "Clock $clock reaches $name ([[$inst getMaster] getName]), no buffer, gate or sink."
      }
    }
  }
  return [lsort -unique $found]
}

foreach clock {core_clk axi_clk} {
  set port [$::block findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 332 "No port $clock."
  }
  walk [$port getNet] $clock "" 0
}

set file [open $table_path w]
puts $file "instance\tcell\tclock\tkind\towner\tdepth\tfanout\twire_um\tdownstream"
foreach row $rows {
  lassign $row name master clock kind owner depth fanout wire below
  puts $file [join [list $name $master $clock $kind $owner $depth $fanout [format %.1f $wire] \
                      [join $below ,]] \t]
}
close $file
puts "Tree cells: [llength $rows] rows in $table_path"
