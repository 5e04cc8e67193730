# Clock arrival at every register and memory clock pin of one clock (CLOCK_NAME, core_clk by
# default), at one corner
source flow/load.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} else {
  # Clock nets and the trunk are estimated on the layers that the clock tree stage uses, because
  # the kit's own clock wire value puts the insertion delay well above the extracted one.
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "placement"
}

# Cells of the clock network, through buffers, inverters and clock gates
set block [ord::get_db_block]
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "core_clk"}]
set tree_cells 0
set gates 0
set nets [list [[$block findBTerm $clock_name] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    if {[string match {ICG*} $master]} {
      incr gates
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr tree_cells
    } else {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Arrival at each sink
set registers {}
set memories {}
set unreached {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set entry [list [get_full_name $pin] $arrival]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend memories $entry
  } else {
    lappend registers $entry
  }
}

# Delay through each clock gate, from its clock pin to its gated output
set gate_stage 0.0
set gate_name none
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $inst]
  set early [get_property [get_pins $name/CLK] arrival_max_rise]
  set late [get_property [get_pins $name/GCLK] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e12} {
    lappend unreached "$name/GCLK"
    continue
  }
  if {$late - $early > $gate_stage} {
    set gate_stage [expr {$late - $early}]
    set gate_name $name
  }
}

proc summary {entries} {
  if {![llength $entries]} {
    return "mean 0 min 0 max 0"
  }
  set values [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "mean %.1f min %.1f max %.1f" $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Report
set all [concat $registers $memories]
set sorted [lsort -real -index 1 $all]
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $::env(CLOCK_CORNER)"
puts $report "libraries [lmap path [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {file tail $path}]"
puts $report "clock $clock_name period [get_property [get_clocks $clock_name] period]"
puts $report "parasitics $parasitics"
puts $report "tree buffers $tree_cells gates $gates"
puts $report "sinks registers [llength $registers] memories [llength $memories] unreached [llength $unreached]"
puts $report "arrival all [summary $all]"
puts $report "arrival registers [summary $registers]"
puts $report "arrival memories [summary $memories]"
puts $report [format "gate stage max %.1f %s" $gate_stage $gate_name]
if {[llength $sorted]} {
  puts $report "earliest [join [lindex $sorted 0]]"
  puts $report "latest [join [lindex $sorted end]]"
}
foreach pin [lrange $unreached 0 4] {
  puts $report "unreached $pin"
}
close $report
