# =============================================================================
# endpoint_slack.tcl : worst setup endpoints of a saved stage, slow corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_DB) $::env(SLACK_SDC)
source $::env(DESIGN_DIR)/common.tcl

# Parasitics as the stage report read them
set_propagated_clock [all_clocks]
read_corner_spef $::env(SLACK_SPEF)

# Worst path of each endpoint, in every path group
set count 200
set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1] {
  lappend rows [list [get_property $path slack] [string map {" " _} [$path check_role]] \
                  [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr { $count - 1 }]]

set report [open $::env(SLACK_REPORT) w]
puts $report "# worst setup endpoints, slow corner: slack (ns), check, endpoint, startpoint"
foreach row $rows {
  lassign $row slack check endpoint startpoint
  puts $report [format "%.4f\t%s\t%s\t%s" $slack $check $endpoint $startpoint]
}
puts $report "# end [llength $rows]"
close $report
puts "Endpoint slack: $::env(SLACK_REPORT)"
