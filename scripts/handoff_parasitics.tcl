# Parasitics of the layout that the session has loaded

# Every driver that has a load must be annotated from the SPEF. A SPEF of another layout leaves
# thousands of drivers bare, the clock tree among them, and the clock then arrives earlier by its
# missing wire delay, with no error from read_spef. A driver whose net has no load (an unused
# adder output, say) has no wire, so the extraction writes nothing for it.
proc check_parasitics {spef} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report found unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report found partial]} {
    error "handoff: can't read the parasitic annotation of $spef"
  }
  set listed [regexp -inline {Found \d+ unannotated drivers\.?\n(.*)Found \d+ partially} $report]
  set names [regexp -all -inline {\S+} [lindex $listed 1]]
  if {[llength $names] != $unannotated} {
    error "handoff: $unannotated drivers have no parasitics, but [llength $names] are listed"
  }

  set bare {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "handoff: can't find the driver $name that has no parasitics"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] || $partial} {
    error "handoff: $spef is not of this layout, [llength $bare] drivers with a load have no\
      parasitics (such as [lrange $bare 0 2]) and $partial have them in part"
  }
  puts "handoff: $spef annotates every driver with a load\
    ([expr {$unannotated - [llength $bare]}] without a load have no parasitics)"
}
