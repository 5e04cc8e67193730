# Clock and port class reports of a finished database (INPUT_DB) with its SPEF (SPEF_FILE), in
# STAGE_DIR, written as the final stage of ECO 1 writes them, so that a release 1.0 database and
# its ECO compare stage for stage
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF_FILE)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/clock_report.tcl
clock_report $::env(STAGE_DIR)/clock_tree.rpt
source flow/port_report.tcl
