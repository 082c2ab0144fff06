# =============================================================================
# handoff_sdc.tcl : constraints of one mode with port delays as numbers
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

foreach {corner spef} $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

set mode $::env(SIGNOFF_MODE)
set written $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${mode}_written.sdc
write_sdc -digits 4 $written

# -----------------------------------------------------------------------------
# Clock arrival at the reference registers
# -----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at a register's clock pin
proc clock_arrival { pin clock scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 [get_pins $pin]
  set report [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late] } {
    utl::error FLW 211 "No $clock arrival at $pin in scene $scene:\n$report"
  }
  return [list $early $late]
}

# -----------------------------------------------------------------------------
# Port delays
# -----------------------------------------------------------------------------

# The block's budgets count from the clock arrival at a reference register
# (-reference_pin). A top that reads the block as one cell has no such pin,
# so the arrival is folded into each delay: setup (-max) takes the slow
# corner's, hold (-min) the fast corner's, early or late as each check needs.
set setup_scene $::env(HANDOFF_SETUP_SCENE)
set hold_scene  $::env(HANDOFF_HOLD_SCENE)
set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$}

set arrivals [dict create]
set lines {}
set converted 0
set source [open $written]
while { [gets $source line] >= 0 } {
  if { [string match "# libraries:*" $line] } {
    continue
  }
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  if { [string first "-reference_pin" $line] < 0 } {
    lappend lines $line
    continue
  }
  if { ![regexp $pattern $line -> command budget clock side options pin ports]
       || [string first "-clock_fall" $line] >= 0 } {
    utl::error FLW 212 "Port delay not understood: $line"
  }
  foreach scene [list $setup_scene $hold_scene] {
    if { ![dict exists $arrivals $pin $scene] } {
      dict set arrivals $pin $scene [clock_arrival $pin $clock $scene]
      dict set arrivals $pin clock $clock
    }
  }
  lassign [dict get $arrivals $pin $setup_scene] setup_early setup_late
  lassign [dict get $arrivals $pin $hold_scene] hold_early hold_late
  switch -- "$command $side" {
    "set_input_delay -max"  { set delay [expr { $budget + $setup_late }] }
    "set_input_delay -min"  { set delay [expr { $budget + $hold_early }] }
    "set_output_delay -max" { set delay [expr { $budget - $setup_early }] }
    "set_output_delay -min" { set delay [expr { $budget - $hold_late }] }
  }
  lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s %s%s" \
                   $command $delay $clock $side $options $ports]
  incr converted
}
close $source
if { $converted == 0 } {
  utl::error FLW 213 "$written has no port delay against a reference register."
}

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------

set target [open $::env(HANDOFF_OUT) w]
puts $target "# [file tail $::env(HANDOFF_OUT)] : constraints of the $::env(DESIGN_NAME) block, $mode mode"
puts $target "#"
puts $target "# Port delays count from the clock edge at the block's clock pins. Each one"
puts $target "# holds the budget plus the clock arrival at the reference register below,"
puts $target "# which inputs add and outputs subtract: the $setup_scene corner's for -max"
puts $target "# (late for inputs, early for outputs) and the $hold_scene corner's for -min"
puts $target "# (early for inputs, late for outputs)."
puts $target "#"
puts $target [format "# %-9s %-46s %-17s %s" clock "reference register pin" \
                "$setup_scene early/late" "$hold_scene early/late"]
dict for {pin values} $arrivals {
  puts $target [format "# %-9s %-46s %-17s %s" [dict get $values clock] $pin \
                  [format %.4f/%.4f {*}[dict get $values $setup_scene]] \
                  [format %.4f/%.4f {*}[dict get $values $hold_scene]]]
}
puts $target "#"
puts $target [join $lines "\n"]
close $target
puts "Wrote $::env(HANDOFF_OUT): $converted port delays as numbers"
