# =============================================================================
# sram_clocks.tcl : SRAM clock arrival against the capture registers
# =============================================================================

# The tree builder takes each SRAM clock pin as a sink of the register tree,
# with a leaf buffer of its own at the registers' level, and the skew bound
# holds it to the registers. What remains is checked here: each SRAM clock
# pin must arrive within the bound of the mean at the registers that take
# its read data.

set ::sram_clock_pin A_CLK

proc sram_insts { } {
  set insts {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend insts $inst
    }
  }
  return $insts
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers whose data inputs the SRAM's outputs reach through buffers
proc capture_registers { inst } {
  set registers {}
  set front {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend front [$iterm getNet]
    }
  }
  for { set depth 0 } { $depth < 4 && [llength $front] } { incr depth } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [regexp {^sg13g2_s?df} $master] } {
          lappend registers $load
        } elseif { [regexp {^sg13g2_buf_} $master] } {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  return [lsort -unique $registers]
}

# Mean of the early and late rising arrival at a pin in one corner
proc clock_arrival { pin corner } {
  with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  utl::error FLW 204 "No clock arrival at [get_full_name $pin] in corner $corner."
}

proc report_sram_clocks { bound } {
  set worst 0.0
  foreach inst [sram_insts] {
    set registers [capture_registers $inst]
    if { ![llength $registers] } {
      utl::error FLW 202 "[plain_name $inst] drives no register."
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set sram [clock_arrival [sta_pin [$inst findITerm $::sram_clock_pin]] $corner]
      set sum 0.0
      foreach register $registers {
        set sum [expr { $sum + [clock_arrival [sta_pin [$register findITerm CLK]] $corner] }]
      }
      set capture [expr { $sum / [llength $registers] }]
      set offset [expr { $sram - $capture }]
      set worst [expr { max($worst, abs($offset)) }]
      puts [format "SRAM clock %-5s %-26s %6.3f ns, %3d capture registers %6.3f ns, %+.3f ns" \
        $corner [plain_name $inst] $sram [llength $registers] $capture $offset]
    }
  }
  if { $worst > $bound } {
    utl::warn FLW 205 [format "An SRAM clock lies %.3f ns from its capture registers, over the bound of %.3f ns." \
      $worst $bound]
  }
  return $worst
}
