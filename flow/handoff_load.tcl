# Routed stereo_occ from its DEF and SPEF at every corner, for sessions of plain OpenROAD

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners {*}$::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF_FILE)

# The kit has one set of extraction rules, so every corner reads the same parasitics.
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
source scripts/handoff_parasitics.tcl
check_parasitics $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
