# The block from its abstract and the timing model of one corner, in a wrapper of its own
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set corner $::env(TIMING_CORNERS)
define_corners $corner
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(BLOCK_LIB)] {
  read_liberty -corner $corner $lib
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# Each pin of the block reaches the wrapper's port of the same name and nothing else.
set pins [get_pins u_block/*]
if {[llength $pins] != [llength [get_ports *]]} {
  error "handoff model: the block has [llength $pins] pins and the wrapper [llength [get_ports *]] ports"
}
foreach pin $pins {
  set name [get_property $pin lib_pin_name]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[llength $ports] != 1 || [get_full_name [lindex $ports 0]] ne $name} {
    error "handoff model: pin $name reaches [lmap port $ports { get_full_name $port }]"
  }
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks -filter "is_virtual == 0" *]
source flow/port_slacks.tcl
write_port_slacks $::env(SLACK_FILE)
