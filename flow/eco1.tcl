# ECO 1 on a revision's release 1.0 database: the changed cones, their placement and repair
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/timing_report.tcl
set block [ord::get_db_block]
source $::env(ECO1_CONES)

# Release 1.0 as it stands
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
read_spef $::env(RELEASE_SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
timing_report $::env(STAGE_DIR)/before.rpt "release 1.0, parasitics extracted from its routed wires"

# Connections, with every net whose pins change noted
set changed_nets {}
# A port buffer is held against repair, and only its input may move here.
proc connect {iterm net} {
  global changed_nets
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
  $inst setDoNotTouch $held
}

set buffer_masters {}
proc is_buffer {inst} {
  global buffer_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet $master] 0]
    dict set buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  dict get $buffer_masters $master
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net seen through the buffers that repair put in front of it
proc source_net {net} {
  while {[set iterm [driver $net]] ne "" && [is_buffer [$iterm getInst]]} {
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return $net
}

# Every cell that a net reaches, directly or through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_of $inst] ne "" && [[output_of $inst] getNet] ne "NULL"} {
      lappend found {*}[loads [[output_of $inst] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc family {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} name
  return $name
}

# Leaves: register and memory outputs keep their names, and an input port is taken behind its
# port buffer.
set mapped {}
foreach {name leaf} $eco1_leaves {
  lassign $leaf kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
      set net [[output_of [[lindex $sinks 0] getInst]] getNet]
    }
    dict set mapped $name $net
  } else {
    dict set mapped $name [list $object $pin]
  }
}

# The new registers, as scan flops in the chain after ECO1_CHAIN_AFTER, on its clock leaf
set new_registers {}
set after [$block findInst $::env(ECO1_CHAIN_AFTER)]
if {$after eq "NULL"} {
  error "eco1: no chain flop $::env(ECO1_CHAIN_AFTER)"
}
foreach end $eco1_ends {
  lassign $end kind name
  if {$kind ne "register" || [$block findInst $name] ne "NULL"} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_FLOP)] $name]
  lappend new_registers $inst
  set output [odb::dbNet_create $block "eco1_[string map {. _ $ _ \\ {} [ _ ] _} $name]"]
  $inst setLocation {*}[$after getLocation]
  [$inst findITerm QN] connect $output
  dict set changed_nets [$output getName] 1
  connect [$inst findITerm CLK] [[$after findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$after findITerm SE] getNet]
  set chain [[$after findITerm QN] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco1: [llength $next] scan inputs on the output of $::env(ECO1_CHAIN_AFTER)"
  }
  connect [lindex $next 0] $output
  connect [$inst findITerm SI] $chain
  puts "eco1: $name joins the chain between $::env(ECO1_CHAIN_AFTER) and [[[lindex $next 0] getInst] getName]"
}

# The net of a cone's net in the database
# A gate whose function and inputs match a released one is taken from the database, and any
# other is added.
set added {}
set reused {}
proc db_net {name} {
  global mapped eco1_cells block added reused
  if {[dict exists $mapped $name]} {
    set net [dict get $mapped $name]
    if {[llength $net] == 2} {
      lassign $net object pin
      set net [[[$block findInst $object] findITerm $pin] getNet]
      dict set mapped $name $net
    }
    return $net
  }
  set cell ""
  dict for {cell_name description} $eco1_cells {
    lassign $description master pins
    foreach pin $pins {
      lassign $pin pin_name net_name
      if {$net_name eq $name && [[[[ord::get_db] findMaster $master] findMTerm $pin_name] getIoType] eq "OUTPUT"} {
        set cell $cell_name
        set output_pin $pin_name
      }
    }
    if {$cell ne ""} {
      break
    }
  }
  if {$cell eq ""} {
    error "eco1: net $name of the cone has no driver"
  }
  lassign [dict get $eco1_cells $cell] master pins
  set inputs {}
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$pin_name ne $output_pin} {
      lappend inputs $pin_name [db_net $net_name]
    }
  }

  # A released gate of the same function on the same source nets
  set first [lindex $inputs 1]
  foreach candidate [lsort -unique [loads [source_net $first]]] {
    if {[family [[$candidate getMaster] getName]] ne [family $master]} {
      continue
    }
    set same 1
    foreach {pin_name net} $inputs {
      set iterm [$candidate findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [source_net [$iterm getNet]] ne [source_net $net]} {
        set same 0
        break
      }
    }
    if {$same} {
      set net [[output_of $candidate] getNet]
      dict set mapped $name $net
      lappend reused [$candidate getName]
      return $net
    }
  }

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_[string trim $cell _]"]
  lappend added $inst
  foreach {pin_name net} $inputs {
    connect [$inst findITerm $pin_name] $net
  }
  set net [odb::dbNet_create $block "eco1_net_[string trim $name _]"]
  [$inst findITerm $output_pin] connect $net
  dict set changed_nets [$net getName] 1
  dict set mapped $name $net
  return $net
}

# Ends: the registers' D inputs, and the output ports behind their port buffers
set old_nets {}
foreach end $eco1_ends {
  if {[lindex $end 0] eq "register"} {
    lassign $end kind name master net_name
    set iterm [[$block findInst $name] findITerm D]
  } else {
    lassign $end kind name net_name
    set buffer [[driver [[$block findBTerm $name] getNet]] getInst]
    set iterm [$buffer findITerm A]
  }
  set net [db_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old eq $net} {
    puts "eco1: $name keeps its logic"
    continue
  }
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  connect $iterm $net
}
puts "eco1: [llength $added] gates added, [llength [lsort -unique $reused]] released gates taken into the cones"

# Sweep the gates left without loads
set swept {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks} {
    continue
  }
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend old_nets [[$input getNet] getName]
        dict set changed_nets [[$input getNet] getName] 1
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco1: [llength $swept] gates swept"

# Placement
# The new cells start at the mean of the pins that they connect to and are legalized into free
# sites, with every released cell locked.
set new_insts [concat $new_registers $added]
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    return [$inst getLocation]
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
foreach inst $added {
  $inst setLocation {*}[$after getLocation]
}
foreach pass {1 2 3} {
  foreach inst $new_insts {
    $inst setLocation {*}[pin_centre $inst]
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

# Legalization with the released cells locked
# The released wires stay where they are, so a new cell may not sit where they cross its pins or
# obstructions on M1 and M2. Such a site is blocked and the cell legalized again.
proc legalize_once {} {
  global released block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc cell_shapes {inst} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[[$inst getMaster] getObstructions]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    set space [$layer getSpacing]
    lappend shapes [list [$layer getName] [list [expr {[$rect xMin] - $space}] [expr {[$rect yMin] - $space}] \
      [expr {[$rect xMax] + $space}] [expr {[$rect yMax] + $space}]]]
  }
  return $shapes
}

proc wire_shapes {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set found {}
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend found [list [[$via getBottomLayer] getName] $rect] [list [[$via getTopLayer] getName] $rect]
    } else {
      lappend found [list [[$shape getTechLayer] getName] $rect]
    }
  }
  return $found
}

proc blocked {inst} {
  global changed_nets block
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]]
  set shapes [cell_shapes $inst]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]]} {
      continue
    }
    set bbox [$wire getBBox]
    if {![overlaps $area [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
      continue
    }
    foreach wire_shape [wire_shapes $net] {
      foreach cell_shape $shapes {
        if {[lindex $wire_shape 0] eq [lindex $cell_shape 0] && [overlaps [lindex $wire_shape 1] [lindex $cell_shape 1]]} {
          return [$net getName]
        }
      }
    }
  }
  return ""
}

proc legalize {} {
  global released block
  set blockages {}
  for {set round 1} {$round <= 30} {incr round} {
    legalize_once
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $released [$inst getName]] || [string match FILLER* [$inst getName]]} {
        continue
      }
      set net [blocked $inst]
      if {$net ne ""} {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr moved
      }
    }
    puts "eco1: legalization round $round, $moved cells on released wires"
    if {!$moved} {
      break
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$moved} {
    error "eco1: $moved new cells still sit on released wires"
  }
}
remove_fillers
legalize

# Repair of the new cells
# Every released cell and every net whose pins did not change is held, so that repair can size
# and buffer only the new logic.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
timing_report $::env(STAGE_DIR)/placed.rpt "after the ECO's placement, parasitics estimated from it"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
foreach object $held {
  $object setDoNotTouch 0
}
legalize
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# What changed
set cells_added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    lappend cells_added [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set rerouted {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach {file names} [list added.txt $cells_added swept.txt $swept rerouted.txt $rerouted] {
  set out [open $::env(STAGE_DIR)/$file w]
  puts -nonewline $out [join [concat $names {{}}] \n]
  close $out
}
puts "eco1: [llength $cells_added] cells added, [llength $swept] swept, [llength $rerouted] nets to route again"
write_def $::env(STAGE_DIR)/patched.def
write_db $::env(STAGE_DIR)/patched.odb
