# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]

# The port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Source of a D pin past buffers and inverters, as {port NAME}, {inst INSTANCE} or {}
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock insts} $domains {
  puts "scan: [llength $insts] flops on $clock"
}

# A synchronizer's first stage samples another domain or an asynchronous port, and must not
# end a chain, because the tester would read a value that capture can leave metastable.
proc first_stage {inst clock} {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in $::env(ASYNC_INPUTS)}]
  }
  if {$kind ne "inst" || [[$source getMaster] getName] ne $::env(SCAN_FLOP)} {
    return 0
  }
  return [expr {[clock_source [[$source findITerm CLK] getNet]] ne $clock}]
}

# Move a first stage at the end of a chain one place up, as often as needed
proc safe_end {order clock} {
  for {set tries 0} {$tries < 8 && [first_stage [lindex $order end] $clock]} {incr tries} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  if {[first_stage [lindex $order end] $clock]} {
    error "scan: a chain on $clock ends on a synchronizer's first stage"
  }
  return $order
}

# Order a chain up one half of its stripe and back down the other, in bands of rows, so that it
# starts and ends near the south edge. It ends on the side that faces its scan_out pin.
proc stripe_order {insts end_west} {
  set placed [lmap inst $insts {list $inst {*}[center $inst]}]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set band [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sides [expr {$end_west ? [list $east increasing $west decreasing] : [list $west increasing $east decreasing]}]
  set order {}
  foreach {side direction} $sides {
    set rows {}
    foreach item $side {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer -$direction [dict keys $rows]]
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap item $row {lindex $item 0}]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Whether a stripe lies east of the pin, so that its chain should end on its west side
proc faces_west {insts pin_name} {
  set bterm [[ord::get_db_block] findBTerm $pin_name]
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  expr {[tcl::mathop::+ {*}$xs] / [llength $xs] > $pin_x}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with its driver and, in turn, what fed only that driver
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc stitch {order index} {
  set block [ord::get_db_block]

  # scan_in drives the first flop
  set in_port [port_net "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $in_net
  }
  [[lindex $order 0] findITerm SI] connect $in_net

  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k] findITerm SI] connect [output_net [lindex $order [expr {$k - 1}]]]
  }

  # scan_out leaves its tie cell for the last flop
  set out_port [port_net "scan_out\[$index\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_unread $old
  }
  $out_port connect [output_net [lindex $order end]]
}

if {[lsort [dict keys $domains]] ne {core_clk hclk}} {
  error "scan: flops on [dict keys $domains], expected core_clk and hclk"
}
set core_flops [dict get $domains core_clk]
set fabric_flops [dict get $domains hclk]

# Core chains in equal stripes by x
set chains $::env(SCAN_CORE_CHAINS)
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[center $inst]}]]
set total [llength $by_x]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  set west [faces_west $stripe "scan_out\[$chain\]"]
  set order [safe_end [stripe_order $stripe $west] core_clk]
  stitch $order $chain
  lappend lengths [llength $order]
}

# Fabric chain
set west [faces_west $fabric_flops "scan_out\[$chains\]"]
set order [safe_end [stripe_order $fabric_flops $west] hclk]
stitch $order $chains
lappend lengths [llength $order]
puts "scan: chain lengths $lengths"

# scan_en tree over every SE pin, the clock gates' test pins included
set enable_port [port_net scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}
set sinks {}
foreach iterm [$enable_net getITerms] {
  lappend sinks $iterm
}
foreach flop [concat $core_flops $fabric_flops] {
  lappend sinks [$flop findITerm SE]
}

proc sink_place {sink} {
  if {[lindex $sink 0] eq "buffer"} {
    return [lrange $sink 1 2]
  }
  center [$sink getInst]
}

# Split a group in halves across its longer side until each fits one buffer
proc split_groups {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set places [lmap sink $sinks {list $sink {*}[sink_place $sink]}]
  set xs [lmap item $places {lindex $item 1}]
  set ys [lmap item $places {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $places]
  set half [expr {[llength $sorted] / 2}]
  set west [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $sorted $half end] {lindex $item 0}]
  concat [split_groups $west $fanout] [split_groups $east $fanout]
}

set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set count 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set next {}
  foreach group [split_groups $sinks $::env(SCAN_ENABLE_FANOUT)] {
    set places [lmap sink $group {sink_place $sink}]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places])}]
    set name "scan_en_buf_${level}_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      if {[lindex $sink 0] eq "buffer"} {
        set sink [[lindex $sink 3] findITerm A]
      }
      $sink disconnect
      $sink connect $net
    }
    lappend next [list buffer $x $y $buffer]
    incr count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  if {[lindex $sink 0] eq "buffer"} {
    set sink [[lindex $sink 3] findITerm A]
  }
  $sink disconnect
  $sink connect $enable_net
}
puts "scan: scan_en tree of $count buffers in $level levels"
global_connect
