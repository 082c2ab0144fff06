# =============================================================================
# handoff_sdc.tcl : one mode's constraints per corner, delays as numbers
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_OPEN_DB)

# One corner per session, with its parasitics read before the SDC, as at
# sign-off. The SDC's reference registers are those nearest the mean clock
# arrival, which moves with the corners loaded and with the parasitics. Read
# before the SPEF and beside the fast corner, release 2.1's slow file took a
# register 80 ps later than sign-off's.
set scene $::env(HANDOFF_SCENE)
read_spef -corner $scene $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set mode $::env(SIGNOFF_MODE)
set written $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${mode}_${scene}_written.sdc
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
# so each file folds its own corner's arrival into both -max and -min. A file
# is right at its own corner only. Timed at the slow corner, the fast file
# brings every input early by the difference in clock arrival (about 0.8 ns
# on core_clk) and shows hold misses that are not there.
#
# The timer takes the reference pin's arrival on the path's own side, late
# for -max and early for -min, for outputs as for inputs. Folded the other
# way round, release 2.1's outputs lost the 0.19 ns spread between early and
# late at the slow corner against sign-off in both setup and hold.
set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$}

set lines {}
set delays 0
set references [dict create]
set source [open $written]
while { [gets $source line] >= 0 } {
  if { [string match "# libraries:*" $line] } {
    continue
  }
  # write_sdc's date goes, so that the same inputs give the same file
  if { [regexp {^# \w{3} \w{3} +\d+ [0-9:]+ \d{4}$} $line] } {
    continue
  }
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  if { [string first "-reference_pin" $line] < 0 } {
    lappend lines [list text $line]
    continue
  }
  if { ![regexp $pattern $line -> command budget clock side options pin ports]
       || [string first "-clock_fall" $line] >= 0 } {
    utl::error FLW 212 "Port delay not understood: $line"
  }
  dict set references $pin $clock
  lappend lines [list delay $command $budget $clock $side $options $pin $ports]
  incr delays
}
close $source
if { $delays == 0 } {
  utl::error FLW 213 "$written has no port delay against a reference register."
}

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------

set target $::env(HANDOFF_OUT)
set arrivals [dict create]
dict for {pin clock} $references {
  dict set arrivals $pin [clock_arrival $pin $clock $scene]
}

set output [open $target w]
puts $output "# [file tail $target] : constraints of the $::env(DESIGN_NAME) block, $mode mode, $scene corner"
puts $output "#"
puts $output "# For timing at the $scene corner only. Port delays count from the clock edge"
puts $output "# at the block's clock pins. Each holds the budget plus the $scene corner's"
puts $output "# clock arrival at the reference register below, which inputs add and outputs"
puts $output "# subtract (late for -max, early for -min)."
puts $output "#"
puts $output [format "# %-9s %-52s %-7s %-9s %s" clock "reference register pin" corner early late]
dict for {pin clock} $references {
  lassign [dict get $arrivals $pin] early late
  puts $output [format "# %-9s %-52s %-7s %-9.4f %.4f" $clock $pin $scene $early $late]
}
puts $output "#"

foreach entry $lines {
  if { [lindex $entry 0] eq "text" } {
    puts $output [lindex $entry 1]
    continue
  }
  lassign $entry - command budget clock side options pin ports
  lassign [dict get $arrivals $pin] early late
  switch -- "$command $side" {
    "set_input_delay -max"  { set delay [expr { $budget + $late }] }
    "set_input_delay -min"  { set delay [expr { $budget + $early }] }
    "set_output_delay -max" { set delay [expr { $budget - $late }] }
    "set_output_delay -min" { set delay [expr { $budget - $early }] }
  }
  puts $output [format "%s %.4f -clock \[get_clocks {%s}\] %s %s%s" \
                  $command $delay $clock $side $options $ports]
}
close $output
puts "Wrote $target: $delays port delays at the $scene corner"
