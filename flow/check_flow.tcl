# Flow checks on a stage's database: constraints that match nothing, unconstrained endpoints,
# memories, supply pins and unrouted nets. Each count goes into CHECK_REPORT as "name count",
# followed by the objects found.

# Object queries
# Every query of the constraints must find something, so empty results are kept with the query.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flow_check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_check_COMMAND {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# The mode's constraints take the place of the function mode's in the stage's loading.
set ::clock_tree_built 1
set ::env(FUNC_SDC) $::env(CHECK_SDC)
source flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

proc check_result {report name items} {
  puts $report "$name [llength $items]"
  foreach item [lrange $items 0 49] {
    puts $report "  $item"
  }
  puts "check: $name [llength $items]"
}

check_result $report unmatched_constraints $::unmatched

# Unconstrained endpoints
# A line of the listing that can't be read counts as a fault, not as nothing found.
set endpoint_file $::env(CHECK_REPORT).endpoints
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set endpoints {}
set listing 0
set stream [open $endpoint_file]
foreach line [split [read $stream] \n] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line found endpoint]} {
    lappend endpoints $endpoint
  } elseif {[string trim $line] ne ""} {
    lappend endpoints "unread line: $line"
  }
}
close $stream
check_result $report unconstrained_endpoints $endpoints

# The layout checks below are the same in every mode.
if {![info exists ::env(CHECK_LAYOUT)] || !$::env(CHECK_LAYOUT)} {
  close $report
  exit
}

# Memories
# Each is placed and fixed, inside the core, in an orientation that keeps its pins on M4, and
# clear of every other memory.
set core [$block getCoreArea]
set memories {}
set memory_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend memories [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend memory_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend memory_faults "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend memory_faults "$name lies outside the core"
  }
}
foreach first $memories {
  foreach second $memories {
    lassign $first first_name a
    lassign $second second_name b
    if {$first_name < $second_name && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend memory_faults "$first_name overlaps $second_name"
    }
  }
}
if {[llength $memories] != 20} {
  lappend memory_faults "[llength $memories] memories, not 20"
}
check_result $report memory_faults $memory_faults

# Supply pins
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supply_faults "$net: $message"
  }
}
check_result $report supply_faults $supply_faults

# Signal routes
# A net with two or more connections needs wires; in the placed stage, before routing, every
# such net is counted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$connections >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check_result $report unrouted_nets $unrouted
close $report
