# =============================================================================
# port_margin.tcl : setup slack of the paths from one input port
# =============================================================================

# scripts/port_margin.py runs this in a fresh openroad session, one corner to
# a session, with the files in MARGIN_* variables. Each path goes on a line
# that starts with MARGIN, and the last line is MARGIN DONE.

foreach name {MARGIN_CORNER MARGIN_MODE MARGIN_LIBERTY MARGIN_DB MARGIN_SPEF MARGIN_HELPER MARGIN_SDC MARGIN_PORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "port_margin: $name is not set"
  }
}
set corner $::env(MARGIN_CORNER)
set spef $::env(MARGIN_SPEF)
foreach file [concat $::env(MARGIN_LIBERTY) $::env(MARGIN_DB) $spef $::env(MARGIN_HELPER) $::env(MARGIN_SDC)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "port_margin: $corner corner: $file is missing or empty"
  }
}

# Libraries and layout
foreach liberty $::env(MARGIN_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(MARGIN_DB)

set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set masters [$master getName] 1
  }
}
foreach master [dict keys $masters] {
  if { [llength [get_lib_cells -quiet */$master]] != 1 } {
    error "port_margin: $corner corner: macro $master needs exactly one timing view"
  }
}

# Parasitics
read_spef $spef

# Constraints, in the mode and with the clock tree taken as built
source $::env(MARGIN_HELPER)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MARGIN_MODE)
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_MODE) $::env(MARGIN_MODE)
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(MARGIN_SDC)

# Propagated clocks and the timer's checks, as sign-off sets them
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The parasitics are read again because the timer keeps each net's reduced
# model from the SDC's first arrival query, which a later set_load would not
# reach.
read_spef $spef

# Setup side of every endpoint that the port reaches
set port [get_ports -quiet $::env(MARGIN_PORT)]
if { [llength $port] != 1 || [get_property $port direction] != "input" } {
  error "port_margin: $::env(MARGIN_PORT) is not one input port"
}
set_cmd_units -time ns
set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set check [string map {" " _} [$path check_role]]
  puts [format "MARGIN PATH %s %.6f %s %s" $check [get_property $path slack] \
          [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts "MARGIN DONE [llength $paths]"
