# Port registers clocked at the mean arrival
# The port budgets count from the mean clock arrival, and the tree builder takes no latency goal for
# single pins. So each leaf net with port registers gives them a buffer of their own (the leaf
# buffer itself where they are its only loads), which is tried in every size of the tree's buffers
# on every net up to the root, all at once, and kept where its worst register comes nearest the
# mean at both corners. A new buffer that does no better than the leaf is taken out again.
source flow/port_registers.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scenes [port_scenes]

set clock_of [dict create]
dict for {class registers} [find_port_registers] {
  foreach register [dict keys $registers] {
    dict set clock_of $register [dict get $::port_classes $class clock]
  }
}
set means [dict create]
foreach clock [lsort -unique [dict values $clock_of]] {
  foreach scene $scenes {
    dict set means $clock $scene [mean_clock_arrival $clock $scene]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets above a clock net, each feeding the buffer that drives the one before. The walk ends at the
# tree's root buffer and at the trunk, which are held in place.
proc clock_feeds {net} {
  set feeds {}
  while {[set driver [net_driver $net]] ne "" && [[$driver getMaster] getName] in $::env(CLOCK_TREE_BUFFERS)
         && [$driver getPlacementStatus] ne "FIRM"} {
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

proc worst_offset {registers clock scenes means} {
  set worst 0
  foreach register $registers {
    foreach scene $scenes {
      set off [expr {abs([port_clock_arrival $register $clock $scene] - [dict get $means $clock $scene])}]
      set worst [expr {max($worst, $off)}]
    }
  }
  return $worst
}

# Leaf buffers of the port registers
set leaves [dict create]
dict for {register clock} $clock_of {
  dict lappend leaves [[[$block findInst $register] findITerm CLK] getNet] $register
}
set groups {}
dict for {leaf registers} $leaves {
  set clock [dict get $clock_of [lindex $registers 0]]
  set before [worst_offset $registers $clock $scenes $means]
  set pins [lmap register $registers {get_pins $register/CLK}]
  set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [net_driver $leaf]
  if {$driver ne "" && [llength $loads] == [llength $registers]} {
    set buffer $driver
    set nets [clock_feeds $leaf]
  } else {
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CLOCK_TREE_BUFFERS)} {
      set master [lindex $::env(CLOCK_TREE_BUFFERS) 0]
    } else {
      set master [[$driver getMaster] getName]
    }
    set xs [lmap register $registers {lindex [[$block findInst $register] getLocation] 0}]
    set ys [lmap register $registers {lindex [[$block findInst $register] getLocation] 1}]
    set unit [$block getDbUnitsPerMicron]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $unit}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $unit}]]
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $master -load_pins $pins -location $place \
      -buffer_name port_clock -net_name port_clock]]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set nets [concat [list $leaf] [clock_feeds $leaf]]
  }
  if {![llength $nets]} {
    set nets [list [[$buffer findITerm A] getNet]]
  }
  set candidates {}
  foreach net $nets {
    foreach master $::env(CLOCK_TREE_BUFFERS) {
      lappend candidates [list $net $master]
    }
  }
  set original [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
  lappend groups [dict create buffer $buffer new [expr {$buffer ne $driver}] leaf $leaf before $before \
    original $original registers $registers clock $clock candidates $candidates]
}

# Every buffer in every size on every level of its feeds
proc connect_buffer {buffer candidate} {
  lassign $candidate net master
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

set start [clock seconds]
set tries [tcl::mathfunc::max {*}[lmap group $groups {llength [dict get $group candidates]}]]
set best [dict create]
for {set try 0} {$try < $tries} {incr try} {
  foreach group $groups {
    set candidates [dict get $group candidates]
    if {$try < [llength $candidates]} {
      connect_buffer [dict get $group buffer] [lindex $candidates $try]
    }
  }
  estimate_parasitics -placement
  set index 0
  foreach group $groups {
    if {$try < [llength [dict get $group candidates]]} {
      set off [worst_offset [dict get $group registers] [dict get $group clock] $scenes $means]
      if {$try == 0 || $off < [dict get $best $index off]} {
        dict set best $index [dict create try $try off $off]
      }
    }
    incr index
  }
}

set index 0
set added 0
foreach group $groups {
  set buffer [dict get $group buffer]
  set registers [dict get $group registers]
  set choice [dict get $best $index]
  set off [dict get $choice off]
  incr index
  if {$off >= [dict get $group before]} {
    if {[dict get $group new]} {
      set net [[$buffer findITerm Y] getNet]
      foreach register $registers {
        set pin [[$block findInst $register] findITerm CLK]
        $pin disconnect
        $pin connect [dict get $group leaf]
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      connect_buffer $buffer [dict get $group original]
    }
    puts [format "ports: %d port registers stay as the tree left them on %s, %.1f ps off the mean" [llength $registers] \
      [[dict get $group leaf] getName] [dict get $group before]]
    continue
  }
  connect_buffer $buffer [lindex [dict get $group candidates] [dict get $choice try]]
  set_dont_touch [get_cells [$buffer getName]]
  incr added [dict get $group new]
  puts [format "ports: %s (%s) drives %d port registers from %s, %.1f ps off the mean (%.1f before)" [$buffer getName] \
    [[$buffer getMaster] getName] [llength $registers] [[[$buffer findITerm A] getNet] getName] $off [dict get $group before]]
}
puts "ports: [llength $groups] leaf nets hold port registers, $added new leaf buffers kept, [expr {[clock seconds] - $start}] s"
global_connect
estimate_parasitics -placement
