# =============================================================================
# post_cts_east.tcl : east_ready's capture registers clocked a buffer later
# =============================================================================

source $::env(DESIGN_DIR)/common.tcl

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Capture registers
# -----------------------------------------------------------------------------

# Registers whose east_ready paths miss the flow's budget, by leaf clock net.
# Clock gates that east_ready enables keep their clock, since their whole
# branch would move with them.
set late_pins [dict create]
set paths [find_timing_paths -from [get_ports east_ready] -path_delay max -scene slow \
             -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set register [get_full_name [get_property [get_property $path endpoint] instance]]
  set clock_pin [get_pins -quiet $register/CLK]
  if { $clock_pin eq "" } {
    continue
  }
  dict lappend late_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

# -----------------------------------------------------------------------------
# Skew buffers
# -----------------------------------------------------------------------------

# One buffer ahead of those registers on each leaf net. The skew is bounded
# from the paths that the registers launch (XTE design plan, section 14).
set count 0
dict for {net pins} $late_pins {
  insert_buffer -buffer_cell $::env(EAST_SKEW_CELL) -load_pins $pins \
    -buffer_name east_skew -net_name east_skew
  incr count [llength $pins]
}
puts "East skew: [dict size $late_pins] leaf nets, $count registers behind $::env(EAST_SKEW_CELL)"
if { $count == 0 } {
  utl::error FLW 341 "No east_ready path misses the flow's budget; the skew buffers have nothing to move."
}
detailed_placement

source $::env(DESIGN_DIR)/post_cts.tcl
