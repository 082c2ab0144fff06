# =============================================================================
# power_paths.tcl : paths that release 2.1's power patch touches
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DB) $::env(PATHS_SDC)
source $::env(DESIGN_DIR)/common.tcl

set_propagated_clock [all_clocks]
read_corner_spef $::env(PATHS_SPEF)
set report [open $::env(PATHS_REPORT) w]

proc clock_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 341 "No core_clk arrival at $pin"
  }
  return $late
}

proc worst_to { pins scene side } {
  set path [lindex [find_timing_paths -to $pins -scene $scene -path_delay $side -group_path_count 1] 0]
  if { $path eq "" } {
    return [list "" ""]
  }
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

# -----------------------------------------------------------------------------
# New gates' enables, slow corner
# -----------------------------------------------------------------------------

puts $report "Gate enables, slow corner"
puts $report [format "%-44s %9s %9s" gate slack clock]
foreach gate {u_interp.u_result_gate u_interp.u_derotate_gate u_interp.u_step_gate
              u_out.u_first_gate u_out.u_word_gate
              u_out.g_prefetch\[0\].u_gate u_out.g_prefetch\[1\].u_gate u_out.g_prefetch\[2\].u_gate
              u_out.g_skid\[0\].u_gate u_out.g_skid\[1\].u_gate
              u_search.u_score_gate u_search.u_pass_gate u_search.u_best_gate u_search.u_result_gate} {
  set pin [get_pins $gate.u_cell/GATE]
  if { [llength $pin] != 1 } {
    utl::error FLW 342 "No gate pin for $gate"
  }
  lassign [worst_to $pin slow max] slack start
  puts $report [format "%-44s %9s %9.3f" $gate $slack [clock_arrival $gate.u_cell/CLK slow]]
}

# -----------------------------------------------------------------------------
# Interpolator loops, slow corner
# -----------------------------------------------------------------------------

puts $report "\nInterpolator loops, slow corner (worst endpoint of each register)"
puts $report [format "%-22s %9s %9s  %s" register slack capture "launch (clock)"]
foreach register {value_re value_im phase} {
  set pins [get_pins u_interp.${register}*/D]
  set path [lindex [find_timing_paths -to $pins -scene slow -path_delay max -group_path_count 1] 0]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set end_cell [string range $end 0 [expr { [string last / $end] - 1 }]]
  set start_cell [string range $start 0 [expr { [string last / $start] - 1 }]]
  set start_clock [expr { [string match u_* $start_cell] ? [format %.3f [clock_arrival $start_cell/CLK slow]] : "port" }]
  puts $report [format "%-22s %9.3f %9.3f  %s (%s)" $register [get_property $path slack] \
                  [clock_arrival $end_cell/CLK slow] $start_cell $start_clock]
}

# -----------------------------------------------------------------------------
# SRAM enables, both corners
# -----------------------------------------------------------------------------

puts $report "\nSRAM A_REN and A_MEN, setup and hold"
puts $report [format "%-30s %-6s %9s %9s %9s %9s" macro pin "setup s" "hold s" "setup f" "hold f"]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  if { ![string match RM_* [get_property $inst ref_name]] } {
    continue
  }
  foreach pin {A_REN A_MEN} {
    set figures {}
    foreach scene {slow fast} {
      foreach side {max min} {
        lappend figures [lindex [worst_to [get_pins $name/$pin] $scene $side] 0]
      }
    }
    puts $report [format "%-30s %-6s %9s %9s %9s %9s" $name $pin {*}$figures]
  }
}

# -----------------------------------------------------------------------------
# Worst endpoints, slow corner
# -----------------------------------------------------------------------------

puts $report "\nTen worst setup endpoints, slow corner"
set slacks {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if { $slack ne "" && $slack ne "INF" && abs($slack) < 1e6 } {
    lappend slacks [list $slack [get_full_name $pin]]
  }
}
foreach entry [lrange [lsort -real -index 0 $slacks] 0 9] {
  puts $report [format "%9.3f  %s" {*}$entry]
}

# The east register, whose east_ready paths downsizing leaves alone
puts $report "\nFive worst east register endpoints, slow corner"
set east {}
foreach entry $slacks {
  if { [string match u_out.east_* [lindex $entry 1]] || [string match u_out.skid_count* [lindex $entry 1]] } {
    lappend east $entry
  }
}
foreach entry [lrange [lsort -real -index 0 $east] 0 4] {
  puts $report [format "%9.3f  %s" {*}$entry]
}
close $report
