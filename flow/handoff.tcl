# Hand-off views of the routed design at one corner: the timing model, and the abstract once
set ::clock_tree_built 1
set ::env(FUNC_SDC) $::env(VIEW_SDC)
source flow/load.tcl
read_spef $::env(SPEF_FILE)
source scripts/handoff_parasitics.tcl
check_parasitics $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_TOP).lef
}
