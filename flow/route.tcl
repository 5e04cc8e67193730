# Routing of stereo_occ
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/timing_report.tcl

# Global route
set start [clock seconds]
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
puts "route: global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
timing_report $::env(STAGE_DIR)/global_route.rpt "parasitics estimated from the global routes"

# Repair on the global routes
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: repair [expr {[clock seconds] - $start}] s"
timing_report $::env(STAGE_DIR)/global_route_repaired.rpt "parasitics estimated from the global routes, after repair"

# Antennas
# The kit's LEF gives no antenna rules and no diode cell, so the check is all that can run.
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill
# Fillers and decaps go in before detailed routing, because the decaps hold M1 shapes that a
# later fill would drop onto the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Detailed route
set start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
puts "route: detailed route [expr {[clock seconds] - $start}] s"
if {[info exists ::env(POST_DETAILED_ROUTE_TCL)]} {
  source $::env(POST_DETAILED_ROUTE_TCL)
}
check_placement -verbose
source flow/save.tcl

# Timing from extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
timing_report $::env(STAGE_DIR)/timing.rpt "parasitics extracted from the routed wires"
source flow/clock_report.tcl
clock_report $::env(STAGE_DIR)/clock_tree.rpt
source flow/port_report.tcl
