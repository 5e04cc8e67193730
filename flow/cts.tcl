# Clock tree of stereo_occ
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
# Clock nets are estimated on M5, since the router puts all but the leaf nets higher. The
# platform's clock value (51 ohm/um) put the insertion delay 20% above the extracted one, M5's 5%.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set start [clock seconds]

# Clock gates beside their registers
# Placement spreads the registers of some gates over most of the die's width (the line buffers'
# and the census's reach from the west group to the warp units), and the tree below such a gate
# took six levels and over 200 ps, to which the whole tree was then balanced. So the registers of
# a gate are split into groups, every group but the first gets a copy of the gate with the same
# clock, enable and test enable, and each gate goes to the centre of its group. A group is cut
# where its registers leave a gap wider than CLOCK_GATE_GAP um, which parts registers on either
# side of a memory and lone registers far from the rest (one such register gave a group of 14 a
# tree of four levels and 140 ps). Groups that still span more than CLOCK_GATE_SPAN um or hold
# more than CLOCK_GATE_LARGEST registers are halved across their longer side.
proc center_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_group {loads span gap smallest largest} {
  set insts [lmap iterm $loads {$iterm getInst}]
  lassign [center_of $insts] x y width height
  set count [llength $loads]
  set widest 0
  foreach side {0 1} {
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
      set box [[$iterm getInst] getBBox]
      list [expr {$side == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}] $iterm
    }]]
    for {set index 1} {$index < $count} {incr index} {
      set step [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
      if {$step > $widest} {
        set widest $step
        set cut $index
        set order $sorted
      }
    }
  }
  if {$count > $largest || ($widest <= $gap && max($width, $height) > $span && $count >= 2 * $smallest)} {
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -index 0 [lmap iterm $loads {
      set box [[$iterm getInst] getBBox]
      list [expr {$axis == 0 ? [$box xMin] : [$box yMin]}] $iterm
    }]]
    set cut [expr {$count / 2}]
  } elseif {$widest <= $gap} {
    return [list $loads]
  }
  set first [lmap entry [lrange $order 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $order $cut end] {lindex $entry 1}]
  concat [split_group $first $span $gap $smallest $largest] [split_group $second $span $gap $smallest $largest]
}

set span [expr {round($::env(CLOCK_GATE_SPAN) * $unit)}]
set gap [expr {round($::env(CLOCK_GATE_GAP) * $unit)}]
set gates {}
set copies 0
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_group $loads $span $gap $::env(CLOCK_GATE_SMALLEST) $::env(CLOCK_GATE_LARGEST)]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set owner $gate
    } else {
      set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK ENA} {
        [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      # The test enable comes from the scan enable tree's branch at the group's first register,
      # not from the original's branch, which can lie far away. Case analysis holds scan_en in
      # this stage, so repair would not mend a slow edge on that long wire.
      set test_enable [[$gate findITerm SE] getNet]
      set register_enable [[[lindex $group 0] getInst] findITerm SE]
      if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
        set test_enable [$register_enable getNet]
      }
      [$owner findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
      $net setSigType CLOCK
      [$owner findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [center_of [lmap iterm $group {$iterm getInst}]] x y
    $owner setLocation $x $y
    $owner setPlacementStatus PLACED
    incr index
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies of them copies, placed at their registers"

# Memory clock pins off the tree
# The tree builder would put the memories on a tree of their own, clocked well before the
# registers. They are taken off now and joined to the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend memory_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off"

# Trunk
# core_clk enters at the southwest corner and reaches the centre of the core through a chain of
# large buffers, north up the west strip and east along the channel between the memory rows.
# Each new buffer goes in front of the loads, so the chain grows from the pin outwards.
set load_net [get_name [get_nets -of_objects [get_ports core_clk]]]
set trunk_buffers {}
foreach place $::env(CLOCK_TRUNK_PLACES) {
  set index [llength $trunk_buffers]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net $load_net -location $place \
    -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
  lappend trunk_buffers [get_name $buffer]
  set load_net [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
}
set root_net $load_net
set trunk_nets [lmap buffer $trunk_buffers {get_name [get_nets -of_objects [get_pins $buffer/A]]}]
lappend trunk_nets $root_net
puts "cts: trunk of [llength $trunk_buffers] buffers on the nets $trunk_nets"

# The trunk's buffers stay on the sites nearest their places, and its nets are clock nets, so
# that the router keeps them to the clock layers.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
proc hold_in_place {inst x y} {
  upvar site_width site_width row_height row_height row_x row_x row_y row_y block block
  set y [expr {$row_y + round(($y - $row_y) / double($row_height)) * $row_height}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {$row_x + round(($x - $row_x) / double($site_width)) * $site_width}] $y
  $inst setPlacementStatus FIRM
}
foreach buffer $trunk_buffers place $::env(CLOCK_TRUNK_PLACES) {
  hold_in_place [$block findInst $buffer] {*}[lmap value $place {expr {round($value * $unit)}}]
}
foreach net $trunk_nets {
  [$block findNet $net] setSigType CLOCK
}

# Trees below the gates
# Each gate gets its own tree first. The tree from the root is built after them, so that it
# sees the delay behind each gate and starts the gated branches that much earlier.
set tool_options [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
set gated_options [expr {[info exists ::env(CTS_GATED_TOOL_ARGS)] ? $::env(CTS_GATED_TOOL_ARGS) : $tool_options}]
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CLOCK_TREE_BUFFERS) {*}$gated_options

# Tree from the root, and the fabric clock's
set fabric_net [get_name [get_nets -of_objects [get_ports hclk]]]
clock_tree_synthesis -clk_nets [list $root_net $fabric_net] -root_buf $::env(CLOCK_TRUNK_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) {*}$tool_options
puts "cts: trees built [expr {[clock seconds] - $start}] s"

# The tree's root buffer moves onto the trunk's row, so that the trunk runs straight to it.
set root_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]]]
set root_inst [$block findInst $root_buffer]
hold_in_place $root_inst [lindex [$root_inst getLocation] 0] [lindex [[$block findInst [lindex $trunk_buffers end]] getLocation] 1]
puts "cts: root buffer $root_buffer at [lmap value [$root_inst getLocation] {expr {$value / double($unit)}}] um"

# The trunk's wires, up to the root buffer that the tree builder put at the centre, get wide M6
# and M7. Twice the width would break the kit's rule against even multiples of the least width.
create_ndr -name clock_trunk -width $::env(CLOCK_NDR_WIDTH) -spacing $::env(CLOCK_NDR_SPACING)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Memory clock pins on the register tree
# Each memory gets a buffer of its own beside its clock pin, a copy of the nearest ungated leaf
# buffer.
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $::env(SCAN_FLOP)} {
        incr registers
      }
    }
    if {$registers} {
      lappend found $inst
    } else {
      lappend found {*}[leaf_buffers $output]
    }
  }
  return $found
}

proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [[$iterm getInst] getName] ni $::trunk_buffers} {
        return [$input getNet]
      }
    }
  }
  return ""
}

set leaves [leaf_buffers [$block findNet $root_net]]
set halo [expr {round($::env(MACRO_HALO) * $unit)}]
set memory_buffers {}
set memory_of {}
set index 0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set memory [$iterm getInst]
  set buffer [odb::dbInst_create $block [$best getMaster] "clock_memory_buffer_$index"]
  set macro_box [$memory getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "clock_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_buffers $buffer
  dict set memory_of $buffer [$memory getName]
  incr index
}

# Memory clocks level with the registers
# Each memory's buffer is tried on every net from its leaf's feed up to the root, all memories at
# once, and stays where its pin comes nearest the registers' mean arrival.
set_propagated_clock [all_clocks]
source flow/clock_report.tcl
set registers {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SCAN_FLOP)} {
    lappend registers $pin
  }
}
set first_corner [lindex $::env(TIMING_CORNERS) 0]
set chains {}
foreach buffer $memory_buffers {
  set chain [list [[$buffer findITerm A] getNet]]
  while {[set parent [driver_input [lindex $chain end]]] ne ""} {
    lappend chain $parent
  }
  dict set chains $buffer $chain
}
set best {}
set levels [tcl::mathfunc::max {*}[lmap chain [dict values $chains] {llength $chain}]]
for {set level 0} {$level < $levels} {incr level} {
  dict for {buffer chain} $chains {
    if {$level < [llength $chain]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $chain $level]
    }
  }
  estimate_parasitics -placement
  if {$level == 0} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {lindex [clock_arrival $pin core_clk $first_corner] 1}]] / [llength $registers]}]
  }
  dict for {buffer chain} $chains {
    if {$level < [llength $chain]} {
      set pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
      set off [expr {abs([lindex [clock_arrival $pin core_clk $first_corner] 1] - $mean)}]
      if {$level == 0 || $off < [dict get $best $buffer off]} {
        dict set best $buffer [dict create level $level off $off]
      }
    }
  }
}
dict for {buffer chain} $chains {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $chain [dict get $best $buffer level]]
  puts [format "cts: %s clock %d levels above its leaf, %.1f ps off the mean of %.1f ps" [dict get $memory_of $buffer] \
    [dict get $best $buffer level] [dict get $best $buffer off] $mean]
}

# Early memories
# Where a memory's clock stays early at its best level, a second buffer in series delays it.
if {[info exists ::env(CLOCK_MEMORY_EARLY)]} {
  estimate_parasitics -placement
  set delayed 0
  foreach buffer $memory_buffers {
    set output [[$buffer findITerm Y] getNet]
    set pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
    set off [expr {[lindex [clock_arrival $pin core_clk $first_corner] 1] - $mean}]
    if {$off < -$::env(CLOCK_MEMORY_EARLY)} {
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell [[$buffer getMaster] getName] -net [$output getName] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name [$buffer getName]_delay -net_name [$output getName]_delay
      puts [format "cts: %s clock %.1f ps early, a second buffer added" [dict get $memory_of $buffer] [expr {-$off}]]
      incr delayed
    }
  }
  puts "cts: $delayed memory clocks delayed"
}

# Late leaves
# Where a leaf's registers stay this late (ps, estimated) past the mean, the leaf buffer takes
# the tree buffer size that brings its latest register nearest the mean. In revision B's outline
# a few small leaf buffers with long wires in the west came 35 ps late, and the skew was 61 ps.
if {[info exists ::env(CLOCK_LEAF_LATE)]} {
  estimate_parasitics -placement
  set leaf_pins [dict create]
  foreach pin $registers {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(CLOCK_TREE_BUFFERS)} {
        dict lappend leaf_pins [$iterm getInst] $pin
      }
    }
  }
  set latest_of {apply {{pins corner} {
    tcl::mathfunc::max {*}[lmap pin $pins {lindex [clock_arrival $pin core_clk $corner] 1}]
  }}}
  set resized 0
  dict for {leaf pins} $leaf_pins {
    set latest [{*}$latest_of $pins $first_corner]
    if {$latest - $mean <= $::env(CLOCK_LEAF_LATE)} {
      continue
    }
    set before [[$leaf getMaster] getName]
    set best [list $before $latest]
    foreach size $::env(CLOCK_TREE_BUFFERS) {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      set late [{*}$latest_of $pins $first_corner]
      if {abs($late - $mean) < abs([lindex $best 1] - $mean)} {
        set best [list $size $late]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] eq $before} {
      continue
    }
    puts [format "cts: leaf %s (%d registers) %.1f ps past the mean, %s to %s, now %.1f ps" [$leaf getName] \
      [llength $pins] [expr {$latest - $mean}] $before [lindex $best 0] [expr {[lindex $best 1] - $mean}]]
    incr resized
  }
  puts "cts: $resized late leaves resized"
}
global_connect
source flow/port_clock.tcl

# Port budgets against the built tree
# The SDC takes the register nearest the mean clock arrival as the reference of the port delays,
# so it is read again once the tree and its parasitics are there.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
clock_report $::env(STAGE_DIR)/clock_tree.rpt

# Timing repair at both corners
source flow/port_buffers.tcl

# Input trunks without hold delay
# A hold cell on the net from a port's buffer delays every load of the port, and so eats its setup
# window. With that net held, hold repair puts its delay on the short branches at the D pins.
if {[info exists ::env(PORT_HOLD_BRANCHES)]} {
  foreach port $::env(PORT_HOLD_BRANCHES) {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
    set trunk [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set_dont_touch $trunk
    puts "cts: trunk [get_full_name $trunk] of $port held, [llength [get_pins -of_objects $trunk -filter {direction == input}]] loads"
  }
}
set start [clock seconds]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The kit's delay cells are barred everywhere else, but hold repair may use them. The memories'
# inputs alone need about 30 ps at the fast corner.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
puts "cts: repair [expr {[clock seconds] - $start}] s"

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/timing_report.tcl
timing_report $::env(STAGE_DIR)/timing.rpt "clocks propagated, parasitics estimated from placement"
source flow/port_report.tcl

# Hold in scan shift
# The shift mode times paths that the function mode excepts, core_rst_n into the reset
# synchronizer among them. Its constraints replace the function mode's for a last hold repair,
# which the later stages keep.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
source flow/save.tcl
