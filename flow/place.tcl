# Placement of stereo_occ
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers of a scan netlist at their pins
# A scan netlist (SCAN_INSERTED) comes with its port buffers but without places. Left free, the
# placer drew frame_sync's buffer into a corner of the die, 87 um from its pin, and that port path
# lost 50 ps. So each buffer is held at its pin, where buffer_ports puts it, until global placement
# is done.
set port_buffers {}
if {$::env(SCAN_INSERTED)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match {BUF*} [$master getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_buffers $inst
  }
  puts "place: [llength $port_buffers] port buffers held at their pins"
}

# Port buffers kept LVT
# The scan netlist may bring SLVT port buffers. A hold-bound port such as the reset keeps its
# buffer's size in LVT, so that SLVT does not eat its hold window.
if {[info exists ::env(LVT_PORTS)]} {
  set block [ord::get_db_block]
  foreach port $::env(LVT_PORTS) {
    set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set master [regsub {_SL$} [[$inst getMaster] getName] {_L}]
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "place: buffer [$inst getName] of $port is $master"
  }
}

# First placement
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY)
puts "place: first placement [expr {[clock seconds] - $start}] s"

# Scan chains by location, and port buffers
# A scan netlist (SCAN_INSERTED) comes with its chains stitched and its ports buffered, and keeps
# its chain order, so that it stays the netlist it was apart from repair.
if {!$::env(SCAN_INSERTED)} {
  source flow/scan_stitch.tcl
  buffer_ports -inputs -outputs
  # The scan netlist, with its flops swapped, its chains stitched and its ports buffered, before
  # any repair: the core is sized on its area (make size), and revision B starts from it.
  write_def $::env(STAGE_DIR)/scan.def
  write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/scan.v
}

# Timing-driven placement
set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "place: timing-driven placement [expr {[clock seconds] - $start}] s"
source flow/port_place.tcl
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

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
