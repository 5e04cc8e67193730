# ECO 2 on a revision's release 1.2 database: spare cells rewired, nothing placed
source flow/load.tcl
set block [ord::get_db_block]

# Nets whose connections change
set changed {}
proc move_pin {inst_name pin_name net_name} {
  global block changed
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # Spares and their tie nets are dont_touch from release 1.2
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[$old getName] eq $net_name} {
      return
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edits
set edits [open $::env(ECO2_EDITS)]
set flops {}
set used {}
foreach line [split [string trim [read $edits]] \n] {
  set words [split $line]
  switch [lindex $words 0] {
    connect {
      move_pin {*}[lrange $words 1 3]
      if {[string match spare_* [lindex $words 1]]} {
        dict set used [lindex $words 1] 1
      }
    }
    flop { lappend flops [lindex $words 1] }
    chain { set chain [lrange $words 1 end] }
    leaves { set leaves [lrange $words 1 end] }
    default { error "eco2: can't read '$line'" }
  }
}
close $edits

# Each spare flop on the ungated leaf net whose driver is nearest
set report [open $::env(STAGE_DIR)/clock_leaves.txt w]
foreach flop_name $flops {
  lassign [centre [$block findInst $flop_name]] x y
  set best ""
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] dx dy
        set reach [expr {hypot($dx - $x, $dy - $y) / [$block getDbUnitsPerMicron]}]
        if {$best eq "" || $reach < [lindex $best 1]} {
          set best [list $leaf $reach [[$iterm getInst] getName] [llength [$net getITerms]]]
        }
      }
    }
  }
  lassign $best leaf reach driver pins
  puts $report [format "%s %s %.2f %s %d" $flop_name $leaf $reach $driver [expr {$pins - 1}]]
  puts "eco2: $flop_name clocked from $leaf, [format %.1f $reach] um from its driver $driver"
  move_pin $flop_name CLK $leaf
}
close $report

# Both flops into the chain after the named flop, on its scan enable
set after [$block findInst [lindex $chain 0]]
set link [[$after findITerm QN] getNet]
set next ""
foreach iterm [$link getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [$iterm getInst]
  }
}
if {$next eq ""} {
  error "eco2: no chain flop follows [lindex $chain 0]"
}
set scan_enable [[[$after findITerm SE] getNet] getName]
set previous [$link getName]
foreach flop_name [lrange $chain 1 end] {
  move_pin $flop_name SE $scan_enable
  move_pin $flop_name SI $previous
  set previous [[[$block findInst $flop_name] findITerm QN] getNet]
  if {$previous eq "NULL"} {
    error "eco2: $flop_name has no QN net"
  }
  set previous [$previous getName]
}
move_pin [$next getName] SI $previous
puts "eco2: [lrange $chain 1 end] after [lindex $chain 0], before [$next getName], on $scan_enable"

# Every changed net keeps one driver and at least one load
set rerouted {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {($drivers != 1 && ![llength [$net getBTerms]]) || $loads == 0} {
    error "eco2: $name has $drivers drivers and $loads loads"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
foreach {file names} [list rerouted.txt $rerouted used.txt [lsort [dict keys $used]]] {
  set list [open $::env(STAGE_DIR)/$file w]
  puts $list [join $names \n]
  close $list
}
puts "eco2: [dict size $used] spare cells used, [llength $rerouted] nets to route again"
write_def $::env(STAGE_DIR)/patched.def
