# =============================================================================
# report.tcl : slack and size figures and paths of a stage
# =============================================================================

# Figures go to the log and, as name and value, to the stage's summary,
# which the route check reads

# Parasitics from the most exact source that the stage has
proc stage_parasitics { stage } {
  foreach net [$::block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef $::env(RESULTS_DIR)/${stage}.spef
      write_spef $spef
      if { [llength [info procs ::read_corner_spef]] } {
        read_corner_spef $spef
      } else {
        read_spef $spef
      }
      return extracted
    }
  }
  if { [grt::have_routes] } {
    estimate_parasitics -global_routing
    return global
  }
  estimate_parasitics -placement
  return placement
}

proc stage_figures { stage } {
  set figures [dict create]

  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      dict set figures ${check}_wns_${corner}_ns \
        [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      dict set figures ${check}_tns_${corner}_ns \
        [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set buffers 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^sg13g2_(buf|dlygate)} [$master getName]] } {
      incr buffers
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  dict set figures cells $cells
  dict set figures buffers $buffers
  dict set figures cell_area_um2 [format %.0f $cell_area]
  dict set figures utilization_pct [format %.1f [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts "Stage $stage"
  dict for {name value} $figures {
    puts $file [format "%-24s %s" $name $value]
    puts [format "  %-24s %s" $name $value]
  }
  close $file
  return $figures
}

proc stage_paths { stage } {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew >> $report
  puts "Timing report: $report"
}
