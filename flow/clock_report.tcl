# Clock arrival, insertion delay and skew at each corner

# Early and late arrival of a rising clock edge at a pin, or {} where none arrives
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    return {}
  }
  list $early $late
}

proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "mean %.1f min %.1f max %.1f skew %.1f" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc clock_report {file} {
  set report [open $file w]
  foreach clock {core_clk hclk} {
    set registers {}
    set memories {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match $::env(CLOCK_GATE_PATTERN) $master]} {
        continue
      }
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend memories $pin
      } else {
        lappend registers $pin
      }
    }
    foreach scene $::env(TIMING_CORNERS) {
      foreach kind {registers memories} {
        set late {}
        set missing 0
        foreach pin [set $kind] {
          set times [clock_arrival $pin $clock $scene]
          if {[llength $times]} {
            lappend late [lindex $times 1]
          } else {
            incr missing
          }
        }
        set line "$clock $scene $kind [llength [set $kind]] late arrival [spread $late] unclocked $missing"
        puts $report $line
        puts "clock: $line"
      }
      set late [concat {*}[lmap pin [concat $registers $memories] {lindex [clock_arrival $pin $clock $scene] 1}]]
      set line "$clock $scene all late arrival [spread $late]"
      puts $report $line
      puts "clock: $line"
    }
  }

  # Clock gate stages, from the gate's clock pin to its output
  foreach scene $::env(TIMING_CORNERS) {
    set worst 0
    set worst_gate ""
    foreach pin [get_pins -hierarchical */GCLK] {
      set gate [get_cells -of_objects $pin]
      set input [get_pins [get_full_name $gate]/CLK]
      set stage [expr {[lindex [clock_arrival $pin core_clk $scene] 1] - [lindex [clock_arrival $input core_clk $scene] 1]}]
      if {$stage > $worst} {
        set worst $stage
        set worst_gate [get_full_name $gate]
      }
    }
    set line "core_clk $scene clock gate stage at most [format %.1f $worst] ($worst_gate)"
    puts $report $line
    puts "clock: $line"
  }
  close $report
}
