# Placement of stereo_occ
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# First placement
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY)
puts "place: first placement [expr {[clock seconds] - $start}] s"

# Scan chains by location
source flow/scan_stitch.tcl

# Port buffers and timing-driven placement
buffer_ports -inputs -outputs
# The scan netlist, with its flops swapped, its chains stitched and its ports buffered, before any
# repair: the core is sized on its area (make size).
write_def $::env(STAGE_DIR)/scan.def
set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "place: timing-driven placement [expr {[clock seconds] - $start}] s"
source flow/port_place.tcl

# Electrical repair and legal placement
set start [clock seconds]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source flow/port_buffers.tcl
# Setup repair with ideal clocks, so that the placed timing can be judged before the tree. The
# frame_sync port path reached -142 ps here without it.
if {$::env(PLACE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
detailed_placement
check_placement -verbose
puts "place: repair and legalization [expr {[clock seconds] - $start}] s"

source flow/report.tcl
if {[info exists ::env(POST_PLACE_TCL)]} {
  source $::env(POST_PLACE_TCL)
}
source flow/save.tcl
