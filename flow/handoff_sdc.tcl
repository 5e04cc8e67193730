# Stand-alone constraints of one mode for the routed layout, from the committed SDC
source flow/handoff_load.tcl
source flow/port_slacks.tcl
write_port_slacks $::env(SLACK_FILE)

# Reference pins as the committed constraints resolved them in this session
set resolved $::env(OUTPUT_SDC).resolved
write_sdc -digits 6 $resolved
set reference {}
set stream [open $resolved]
foreach line [split [read $stream] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line found clock pin]} {
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
      error "handoff: $clock counts from two reference pins, [dict get $reference $clock] and $pin"
    }
    dict set reference $clock $pin
  }
}
close $stream
file delete $resolved

# The sign-off procedures are not sourced, and each mean arrival is written out as its register's clock pin.
set stream [open $::env(SDC_FILE)]
set lines [split [string trimright [read $stream]] \n]
close $stream
set output [open $::env(OUTPUT_SDC) w]
puts $output [lindex $lines 0]
puts $output "# Written by flow/handoff_sdc.tcl from $::env(SDC_FILE) for the routed layout [file tail $::env(DEF_FILE)]."
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*signoff/sdc\.tcl\s*$} $line]} {
    puts $output "# The register clock pins nearest the mean clock arrival of the routed layout"
    continue
  }
  while {[regexp {\[at_mean_arrival ([^\]\s]+)\]} $line call clock]} {
    if {![dict exists $reference $clock]} {
      error "handoff: no port counts from $clock, so its mean arrival can't be written out"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
    set line [string map [list $call $words] $line]
  }
  if {[regexp {(^|\s)source\s|at_mean_arrival|mean_clock_arrival} $line]} {
    error "handoff: can't write out '$line'"
  }
  puts $output $line
}
close $output
foreach clock [dict keys $reference] {
  puts "handoff: $clock counts from [dict get $reference $clock]"
}
