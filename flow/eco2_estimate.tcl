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

# Release 2.3 as it stands, with its own extraction at each corner. With
# ECO2_ROUTED set, the routed layout of one list is read instead, with the
# extraction of its metal-only stage, and nothing is edited.
set routed [expr { [info exists ::env(ECO2_ROUTED)] && $::env(ECO2_ROUTED) != "" }]
set start [expr { $routed ? $::env(ECO2_ROUTED) : $::env(ECO2_START) }]
set out $::env(ECO2_ESTIMATE_DIR)
file mkdir $out
read_def $start/6_final.def
source $::env(DESIGN_DIR)/common.tcl
read_sdc $::env(ECO2_START)/6_final.sdc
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
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] < 4 } {
      utl::error FLW 420 "Cannot read the edit list line '$line' of $path."
    }
    lassign $words cell pin
    set inst [$::block findInst $cell]
    if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
      utl::error FLW 421 "Edit list pin $cell/$pin of $path is not in the layout."
    }
    lappend edits [lrange $words 0 3]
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

# Pins whose paths are new or changed: every input the list moves, and the
# new flop's clock, reset and output
proc list_pins { edits } {
  set pins {}
  foreach edit $edits {
    lassign $edit cell pin
    if { [[[$::block findInst $cell] findITerm $pin] isInputSignal] } {
      lappend pins "$cell/$pin"
    }
  }
  foreach flop [lsort -unique [lmap edit $edits { lindex $edit 0 }]] {
    if { [string match "spare_*_flop_*" $flop] } {
      lappend pins "$flop/RESET_B" "$flop/Q"
    }
  }
  return [lsort -unique $pins]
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

# -----------------------------------------------------------------------------
# Fixed source nets
# -----------------------------------------------------------------------------

# A net that a list connects new input pins to, and that no pin of the list
# drives, is a fixed source net. Its kept loads are the pins and ports on it
# that the list does not name, and the worst paths through them are timed
# before and after the edit, so that the load the edit adds, its pins and
# their estimated wire, is seen on the existing paths too.
proc source_nets { edits } {
  set named {}
  set driven {}
  set added {}
  foreach edit $edits {
    lassign $edit cell pin old new
    set inst [$::block findInst $cell]
    dict set named "$cell/$pin" 1
    if { $new == "-" } {
      continue
    }
    if { [[$inst findITerm $pin] isOutputSignal] } {
      dict set driven $new 1
    } else {
      dict lappend added $new "$cell/$pin"
    }
  }

  set sources {}
  foreach name [lsort [dict keys $added]] {
    if { [dict exists $driven $name] } {
      continue
    }
    set net [$::block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 422 "Source net $name of the edit list is not in the layout."
    }
    set drivers {}
    set kept_pins {}
    set kept_ports {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [pin_name $iterm]
      } elseif { [$iterm isInputSignal] && ![dict exists $named [pin_name $iterm]] } {
        lappend kept_pins [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend drivers [$bterm getName]
      } else {
        lappend kept_ports [$bterm getName]
      }
    }
    if { [llength $drivers] != 1 } {
      utl::error FLW 423 "Source net $name has [llength $drivers] drivers."
    }
    dict set sources $name [dict create driver [lindex $drivers 0] added [dict get $added $name] \
                              pins $kept_pins ports $kept_ports]
  }
  return $sources
}

proc write_sources { path sources } {
  set file [open $path w]
  puts $file "# net driver kept_loads added_pins"
  dict for {name source} $sources {
    set kept [expr { [llength [dict get $source pins]] + [llength [dict get $source ports]] }]
    puts $file [format "%-28s %-34s %3d %s" $name [dict get $source driver] $kept [join [dict get $source added] ,]]
  }
  close $file
}

# Worst path to each of the few worst endpoints through a net's kept loads
set source_endpoints 10

proc report_sources { path label sources } {
  close [open $path w]
  dict for {name source} $sources {
    set kept [concat [dict get $source pins] [dict get $source ports]]
    set through [concat [get_pins -quiet [dict get $source pins]] [get_ports -quiet [dict get $source ports]]]
    if { [llength $through] != [llength $kept] } {
      utl::error FLW 425 "Only [llength $through] of the [llength $kept] kept loads of $name are known to the timer."
    }
    foreach scene $::env(CORNERS) {
      foreach delay {max min} {
        set file [open $path a]
        puts $file "@@ $label $name $scene $delay"
        if { ![llength $through] } {
          puts $file "No kept loads"
        }
        close $file
        if { [llength $through] } {
          report_checks -through $through -path_delay $delay -scenes $scene -group_path_count $::source_endpoints \
            -endpoint_path_count 1 -format full -digits 3 >> $path
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Endpoints near their limits
# -----------------------------------------------------------------------------

# Every setup endpoint within 1 ns at the slow corner and every hold
# endpoint within 0.5 ns at the fast one, so that the routed layout can be
# set against release 2.3 wherever its wiring moved a path, through the
# edited nets or beside them.
proc write_endpoints { path } {
  set file [open $path w]
  puts $file "# scene delay slack endpoint startpoint"
  foreach {scene delay window} {slow max 1.0 fast min 0.5} {
    foreach timing_path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                           -endpoint_path_count 1 -slack_max $window] {
      puts $file [format "%s\t%s\t%.4f\t%s\t%s" $scene $delay [get_property $timing_path slack] \
                    [get_full_name [get_property $timing_path endpoint]] \
                    [get_full_name [get_property $timing_path startpoint]]]
    }
  }
  puts $file "# end"
  close $file
}

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

set lists [split $::env(ECO2_LISTS)]
if { $routed } {
  if { [llength $lists] != 1 } {
    utl::error FLW 424 "A routed layout is timed against one edit list, not [llength $lists]."
  }
  set edits [read_edits [lindex $lists 0]]
  file copy -force [lindex $lists 0] $out/routed.list.txt
  set sources [source_nets $edits]
  write_sources $out/routed.sources.txt $sources
  report_pins routed [list_pins $edits]
  report_sources $out/routed.sources.rpt routed $sources
  write_endpoints $out/routed.endpoints.tsv
  exit
}

# -----------------------------------------------------------------------------
# Estimates before and after each edit
# -----------------------------------------------------------------------------

# The pins of every list timed first as release 2.3 stands
set pins {}
foreach list $lists {
  set pins [concat $pins [list_pins [read_edits $list]]]
}
report_pins before [lsort -unique $pins]
write_endpoints $out/before.endpoints.tsv

set lengths [open $out/lengths.txt w]
foreach list $lists {
  set label [file rootname [file tail $list]]
  set edits [read_edits $list]
  set sources [source_nets $edits]
  write_sources $out/$label.sources.txt $sources
  report_sources $out/$label.sources_before.rpt before $sources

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
  report_pins $label [list_pins $edits]
  report_sources $out/$label.sources.rpt $label $sources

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
