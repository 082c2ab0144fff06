# =============================================================================
# eco2_estimate.tcl : ECO 2 paths timed before the edit
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Release 2.3 as it stands, with its own extraction at each corner
set start $::env(ECO2_START)
set out $::env(ECO2_ESTIMATE_DIR)
file mkdir $out
read_def $start/6_final.def
source $::env(DESIGN_DIR)/common.tcl
read_sdc $start/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start/final_$corner.spef
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Wire estimate
# -----------------------------------------------------------------------------

# A net whose pins move loses its extracted parasitics, and the timer
# estimates its wires from where its cells stand, with each corner's layer
# values from the parasitics file. Every other net keeps the release's
# extraction, and so do the clock nets that give the latencies. The half
# perimeter of each moved net's pins goes into the record.
proc pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / 1000 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / 1000 }]]
}

proc pin_name { iterm } {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# -----------------------------------------------------------------------------
# Edit lists
# -----------------------------------------------------------------------------

proc read_edits { path } {
  set edits {}
  set file [open $path]
  gets $file
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || [string match "cell *" $line] } {
      continue
    }
    lappend edits [lrange [regexp -all -inline {\S+} $line] 0 3]
  }
  close $file
  return $edits
}

proc move_pin { cell pin net_name } {
  set inst [$::block findInst $cell]
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  if { $net_name != "-" } {
    set net [$::block findNet $net_name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $net
  }
}

proc report_pins { label pins } {
  set path $::out/$label.rpt
  close [open $path w]
  foreach pin $pins {
    set through [expr { [regexp {^spare_\d+_(flop_\d+|clock_gate)/(D|GATE|RESET_B)$} $pin] ? "-to" : "-through" }]
    foreach scene $::env(CORNERS) {
      foreach delay {max min} {
        set file [open $path a]
        puts $file "@@ $label $pin $scene $delay"
        close $file
        report_checks $through $pin -path_delay $delay -scenes $scene -format full -digits 3 >> $path
      }
    }
  }
}

# Pins whose paths are new or changed: every input the lists move, and the
# new flop's clock, reset and output, timed first as release 2.3 stands
set lists [split $::env(ECO2_LISTS)]
set pins {}
foreach list $lists {
  foreach edit [read_edits $list] {
    lassign $edit cell pin old new
    set iterm [[$::block findInst $cell] findITerm $pin]
    if { [$iterm isInputSignal] } {
      lappend pins "$cell/$pin"
    }
    if { $pin == "D" && [string match "spare_*_flop_*" $cell] } {
      lappend pins "$cell/RESET_B" "$cell/Q"
    }
  }
}
set pins [lsort -unique $pins]
report_pins before $pins

set lengths [open $out/lengths.txt w]
foreach list $lists {
  set label [file rootname [file tail $list]]
  set edits [read_edits $list]
  set changed {}
  foreach edit $edits {
    lassign $edit cell pin old new
    move_pin $cell $pin $new
    foreach name [list $old $new] {
      if { $name != "-" } {
        lappend changed $name
      }
    }
  }
  foreach name [lsort -unique $changed] {
    puts $lengths [format "%-24s %-34s %8.1f" $label $name [half_perimeter [$::block findNet $name]]]
  }
  set list_pins {}
  foreach edit $edits {
    lassign $edit cell pin
    if { [[[$::block findInst $cell] findITerm $pin] isInputSignal] } {
      lappend list_pins "$cell/$pin"
    }
  }
  foreach flop [lsort -unique [lmap edit $edits { lindex $edit 0 }]] {
    if { [string match "spare_*_flop_*" $flop] } {
      lappend list_pins "$flop/RESET_B" "$flop/Q"
    }
  }
  report_pins $label [lsort -unique $list_pins]

  # Back to release 2.3, in the opposite order
  foreach edit [lreverse $edits] {
    lassign $edit cell pin old new
    move_pin $cell $pin $old
  }
  foreach name [lsort -unique $changed] {
    set net [$::block findNet $name]
    if { $net != "NULL" && [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
close $lengths
