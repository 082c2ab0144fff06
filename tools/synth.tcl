# =============================================================================
# synth.tcl : gatesyn synthesis of the xte block
# =============================================================================

set out     $::env(SYNTH_DIR)
set top     $::env(SYNTH_TOP)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set macros  {256x48 64x64 256x64}

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The platform's list, then the scan flops and latches. Every flop is swapped
# for its scan twin after the floorplan, so only plain reset flops that have a
# twin (dfrbp_1, dfrbpq_1, dfrbpq_2) may be mapped.
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
}

# Standard cells first, since the first library sets the units
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size $macros {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Wires come from the technology LEF, not from the library's wire-load model
read_lef -tech $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach size $macros {
  read_lef $lef_dir/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay, so
# that sign-off can pair every register of the netlist with one of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n axi_rst_n}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$::env(SYNTH_LANES) ne ""} {
  read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_RTL)
} else {
  read_rtl -top $top {*}$::env(SYNTH_RTL)
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay as written, also one whose enable is constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

report_results       > $out/results.txt
report_estimate      > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage    > $out/cell_usage.txt
report_self_check    > $out/self_check.txt

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

set count(all)         0
set count(buffer)      0
set count(inverter)    0
set count(tie)         0
set count(flop)        0
set count(clock_gate)  0
set count(macro)       0
set area(cells)        0.0
set area(buffer)       0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr count(macro)
    continue
  }
  set size [get_property $cell area]
  incr count(all)
  set area(cells) [expr {$area(cells) + $size}]
  if {[get_property $cell is_buffer]} {
    incr count(buffer)
    set area(buffer) [expr {$area(buffer) + $size}]
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverter)
  } elseif {[string match sg13g2_tie* $master]} {
    incr count(tie)
  } elseif {[string match sg13g2_*gcp_* $master]} {
    incr count(clock_gate)
  } elseif {[string match sg13g2_df* $master]} {
    incr count(flop)
  }
}

set lanes [expr {$::env(SYNTH_LANES) eq "" ? "default" : $::env(SYNTH_LANES)}]
set report [open $out/cells.txt w]
puts $report [format "%-32s %s"    "LANES"                    $lanes]
puts $report [format "%-32s %d"    "standard cells"           $count(all)]
puts $report [format "%-32s %d"    "without buffers, inverters" \
  [expr {$count(all) - $count(buffer) - $count(inverter)}]]
puts $report [format "%-32s %d"    "logic_cells (no buffers, ties)" \
  [expr {$count(all) - $count(buffer) - $count(tie)}]]
puts $report [format "%-32s %d"    "buffers"                  $count(buffer)]
puts $report [format "%-32s %d"    "inverters"                $count(inverter)]
puts $report [format "%-32s %d"    "ties"                     $count(tie)]
puts $report [format "%-32s %d"    "flops"                    $count(flop)]
puts $report [format "%-32s %d"    "clock gates"              $count(clock_gate)]
puts $report [format "%-32s %d"    "macros"                   $count(macro)]
puts $report [format "%-32s %.1f"  "standard-cell area um2"   $area(cells)]
puts $report [format "%-32s %.1f"  "area without buffers um2" [expr {$area(cells) - $area(buffer)}]]
close $report
