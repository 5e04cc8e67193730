# Final views of stereo_occ: DEF, netlist and the figures of the routed layout
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_DIR)/$::env(DESIGN_TOP).spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/timing_report.tcl

set block [ord::get_db_block]
write_def $::env(STAGE_DIR)/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/$::env(DESIGN_TOP).v
timing_report $::env(STAGE_DIR)/timing.rpt "parasitics extracted from the routed wires"

# Cells and area
set unit [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]

# Signal wire length
set wire_length 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}

# Router markers after the ECO, and global route overflow from the routing stage's log
set markers 0
set drc [open $::env(ECO_DIR)/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
set overflow ""
set log [open $::env(ROUTE_DIR)/route.log]
foreach line [split [read $log] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line found horizontal vertical total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  error "final: no congestion table in the routing log"
}

# Summary
set summary [open $::env(STAGE_DIR)/summary.rpt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells $cells"
foreach scene $::env(TIMING_CORNERS) {
  lassign [corner_slack $scene max] setup_wns setup_tns
  lassign [corner_slack $scene min] hold_wns hold_tns
  puts $summary [format "%s_setup_wns_ps %.1f" $scene $setup_wns]
  puts $summary [format "%s_setup_tns_ps %.1f" $scene $setup_tns]
  puts $summary [format "%s_hold_wns_ps %.1f" $scene $hold_wns]
  puts $summary [format "%s_hold_tns_ps %.1f" $scene $hold_tns]
}
puts $summary "router_markers $markers"
puts $summary "global_route_overflow $overflow"
puts $summary [format "wire_length_um %.0f" [expr {$wire_length / double($unit)}]]
close $summary
puts "final: [string trim [exec cat $::env(STAGE_DIR)/summary.rpt]]"
