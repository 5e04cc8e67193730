# The delivered SDC of one mode in a plain session on the routed layout: port slacks, and the
# clock arrival at each of its reference pins
source flow/handoff_load.tcl
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  error "handoff check: $::env(SDC_FILE) defines the procedures of /opt/signoff/sdc.tcl"
}
source flow/port_slacks.tcl
write_port_slacks $::env(SLACK_FILE)

set stream [open $::env(SDC_FILE)]
set text [read $stream]
close $stream
set references [regexp -all -inline {\-clock (\S+) \-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
if {![llength $references]} {
  error "handoff check: $::env(SDC_FILE) has no reference pin"
}
set output [open $::env(LATENCY_FILE) w]
foreach {found clock pin} $references {
  foreach corner $::env(TIMING_CORNERS) {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE\]+):(\[-0-9.eE\]+)" $text found early late]} {
      error "handoff check: can't read the arrival of $clock at $pin ($corner)"
    }
    puts $output "$clock $corner $early $late"
  }
}
close $output
