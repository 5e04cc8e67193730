# Port buffers
# Every port that meets logic gets a buffer of its own, and the repairs that follow may neither
# move logic onto the port's net nor rebuild the buffer into a gate.
proc lone_buffer {pins} {
  expr {[llength $pins] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $pins]] is_buffer]}
}

set added 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins] || [lone_buffer $pins]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_name $net] -buffer_name port_buffer -net_name port_buffer
  incr added
}
puts "ports: $added buffers added"

set port_nets [get_nets -quiet -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_nets]]
