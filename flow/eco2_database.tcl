# =============================================================================
# eco2_database.tcl : database of the metal-only layout for its views
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set work $::env(TRIAL_DIR)
read_def $work/6_final.def
write_db $work/6_final.odb
