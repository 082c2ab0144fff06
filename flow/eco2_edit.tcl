# =============================================================================
# eco2_edit.tcl : ECO 2 edit list applied to release 2.3's layout
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set start $::env(TRIAL_START)
set work $::env(TRIAL_DIR)
file mkdir $work
read_def $start/6_final.def
source $::env(DESIGN_DIR)/common.tcl

# -----------------------------------------------------------------------------
# Pin moves
# -----------------------------------------------------------------------------

# Each move names the net that the pin is on now. A pin found elsewhere
# stops the edit, so that the list is applied only to the layout it was
# made from.
set cells_before [llength [$::block getInsts]]
set changed [dict create]
set moves 0
set file [open $::env(ECO2_EDIT_LIST)]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string match "cell *" $line] || [string trim $line] == "" } {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] cell pin old new
  set inst [$::block findInst $cell]
  if { $inst == "NULL" } {
    utl::error FLW 501 "Edit list names $cell, which the layout lacks."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 502 "$cell has no pin $pin."
  }
  set net [$iterm getNet]
  set current [expr { $net == "NULL" ? "-" : [$net getName] }]
  if { $current != $old } {
    utl::error FLW 503 "$cell/$pin is on $current, not $old."
  }
  if { $net != "NULL" } {
    $iterm disconnect
    dict set changed $old 1
  }
  set target [$::block findNet $new]
  if { $target == "NULL" } {
    set target [odb::dbNet_create $::block $new]
    $target setSigType SIGNAL
  }
  $iterm connect $target
  dict set changed $new 1
  incr moves
}
close $file
if { [llength [$::block getInsts]] != $cells_before } {
  utl::error FLW 504 "The edit changed the number of cells."
}
puts "Edit: $moves pin moves, [dict size $changed] nets changed"

# Every net whose pins changed loses its wiring and is routed again
foreach name [dict keys $changed] {
  set net [$::block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set report [open $work/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $report $name
}
close $report
write_def $work/edited.def
