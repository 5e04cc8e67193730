# ECO 1 final views from the spliced DEF: database, DEF, netlist, parasitics and timing
set ::clock_tree_built 1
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
read_def $::env(SPLICED_DEF)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]

check_placement -verbose

# DEF carries no dont_touch, so the spare cells and their tie nets get it again here
if {[info exists ::env(DONT_TOUCH)]} {
  foreach inst [$block getInsts] {
    if {[string match $::env(DONT_TOUCH) [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match $::env(DONT_TOUCH) [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
write_db $::env(STAGE_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/$::env(DESIGN_TOP).v

# Timing from extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl
timing_report $::env(STAGE_DIR)/timing.rpt "parasitics extracted from the routed wires, after ECO 1"
source flow/clock_report.tcl
clock_report $::env(STAGE_DIR)/clock_tree.rpt
source flow/port_report.tcl

# Summary
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set summary [open $::env(STAGE_DIR)/summary.rpt w]
puts $summary "cells $cells"
foreach scene $::env(TIMING_CORNERS) {
  lassign [corner_slack $scene max] setup_wns setup_tns
  lassign [corner_slack $scene min] hold_wns hold_tns
  puts $summary [format "%s_setup_wns_ps %.1f" $scene $setup_wns]
  puts $summary [format "%s_setup_tns_ps %.1f" $scene $setup_tns]
  puts $summary [format "%s_hold_wns_ps %.1f" $scene $hold_wns]
  puts $summary [format "%s_hold_tns_ps %.1f" $scene $hold_tns]
}
close $summary
puts "eco1 final: [string map {\n {, }} [string trim [exec cat $::env(STAGE_DIR)/summary.rpt]]]"
