# =============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros, pins and keep-outs: the rails and the top straps would
# cover the cells at this scale
set hidden {Metal1 TopMetal1 TopMetal2 TopVia1 TopVia2}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$options $::env(IMAGE_FILE)
