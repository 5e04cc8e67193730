# Spare cell groups on a revision's release 1.1 database
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release 1.1 as it stands
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The group, widest cell first so that the flop sits nearest the point
set group_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] suffix master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  lappend group_cells [list $suffix $master [$master getWidth]]
}
set group_cells [lsort -decreasing -integer -index 2 $group_cells]

# Row segments and what occupies them
# Memories count with their halo, so that no group lands inside it.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_base [lindex $row_ys 0]

proc rows_of {y1 y2} {
  global row_base row_height
  set found {}
  set first [expr {$row_base + (($y1 - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < $y2} {incr y $row_height} {
    if {$y + $row_height > $y1} {
      lappend found $y
    }
  }
  return $found
}

set occupied {}
set fill {}
set memories {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[[$inst getMaster] isBlock]} {
    lassign [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] x1 y1 x2 y2
    lappend memories [list $x1 $y1 $x2 $y2]
  }
  foreach y [rows_of $y1 $y2] {
    if {[is_fill $inst]} {
      dict lappend fill $y [list $x1 $x2 [$inst getName]]
    } else {
      dict lappend occupied $y [list $x1 $x2]
    }
  }
}

# Gaps of a row that hold only fill
set gap_cache {}
proc gaps {y} {
  global segments occupied gap_cache
  if {[dict exists $gap_cache $y]} {
    return [dict get $gap_cache $y]
  }
  set found {}
  if {[dict exists $segments $y]} {
    set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    foreach segment [dict get $segments $y] {
      lassign $segment x1 x2 orient site
      set start $x1
      foreach interval $taken {
        lassign $interval t1 t2
        if {$t2 <= $start || $t1 >= $x2} {
          continue
        }
        if {$t1 > $start} {
          lappend found [list $start $t1 $orient $site $x1]
        }
        set start [expr {max($start, $t2)}]
      }
      if {$start < $x2} {
        lappend found [list $start $x2 $orient $site $x1]
      }
    }
  }
  dict set gap_cache $y $found
  return $found
}

# Held wires on M1 and M2, binned
set bin [expr {2 * $dbu}]
set wires {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni {M1 M2}} {
        continue
      }
      lassign $rect x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend wires "$layer,$bx,$by" $rect
        }
      }
    }
  }
}
puts "spares: [dict size $wires] bins of held wires on M1 and M2"

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc held {layer rect} {
  global wires bin
  lassign $rect x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $wires "$layer,$bx,$by"]} {
        continue
      }
      foreach wire [dict get $wires "$layer,$bx,$by"] {
        if {[overlaps $wire $rect]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc placed_box {transform box} {
  set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $transform apply $rect
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc grow {rect margin} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# A site is taken only where no held wire on M1 or M2 comes within spacing of the cell's pins and
# obstructions, and where each connected pin has an M2 track above it that no held wire or
# obstruction crosses, so that the tie net can reach it without moving a held wire.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m2_width [$m2 getWidth]
set m2_space [$m2 getSpacing]
set m2_reach [expr {3 * [$m2 getPitch]}]
set clear_m2 1
proc reachable {inst} {
  global tech m2_tracks m2_width m2_space m2_reach
  set transform [$inst getTransform]
  set box [$inst getBBox]
  set footprint [list [expr {[$box xMin] - $m2_reach}] [expr {[$box yMin] + $m2_width}] [expr {[$box xMax] + $m2_reach}] [expr {[$box yMax] - $m2_width}]]
  if {$::clear_m2 && [held M2 $footprint]} {
    return 0
  }
  set own_m2 {}
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} {
      continue
    }
    set rect [placed_box $transform $box]
    if {[$layer getName] eq "M2"} {
      lappend own_m2 $rect
    }
    lassign $rect x1 y1 x2 y2
    set keepout [list [expr {$x1 - 2 * [$layer getPitch]}] [expr {$y1 - [$layer getSpacing]}] \
      [expr {$x2 + 2 * [$layer getPitch]}] [expr {$y2 + [$layer getSpacing]}]]
    if {[held [$layer getName] $keepout]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set connected [expr {[$iterm isInputSignal] || [$mterm getName] eq "L"}]
    set access 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        set rect [placed_box $transform $box]
        if {[held M1 [grow $rect [$layer getSpacing]]]} {
          return 0
        }
        lassign $rect x1 y1 x2 y2
        foreach track $m2_tracks {
          if {$track < $y1 + $m2_width / 2 || $track > $y2 - $m2_width / 2} {
            continue
          }
          set landing [list [expr {$x1 - $m2_reach}] [expr {$track - $m2_width / 2 - $m2_space + 1}] \
            [expr {$x2 + $m2_reach}] [expr {$track + $m2_width / 2 + $m2_space - 1}]]
          set free [expr {![held M2 $landing]}]
          foreach rect_m2 $own_m2 {
            if {[overlaps $rect_m2 $landing]} {
              set free 0
            }
          }
          incr access $free
        }
      }
    }
    if {$connected && !$access} {
      return 0
    }
  }
  return 1
}

# Free sites near a point, nearest first
proc candidates {px py width reach} {
  global row_height
  set found {}
  foreach y [rows_of [expr {$py - $reach}] [expr {$py + $reach}]] {
    foreach gap [gaps $y] {
      lassign $gap g1 g2 orient site origin
      if {$g2 - $g1 < $width || $g2 < $px - $reach || $g1 > $px + $reach} {
        continue
      }
      set first [expr {$origin + (($g1 - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($g2 - $width - $origin) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set best [expr {$origin + round(double($px - $width / 2 - $origin) / $site) * $site}]
      set best [expr {min(max($best, $first), $last)}]
      set tried {}
      foreach step {0 1 -1 2 -2 3 -3 5 -5 8 -8 12 -12 20 -20 30 -30} {
        set x [expr {min(max($best + $step * $site, $first), $last)}]
        if {[dict exists $tried $x]} {
          continue
        }
        dict set tried $x 1
        set distance [expr {hypot($x + $width / 2.0 - $px, $y + $row_height / 2.0 - $py)}]
        lappend found [list $distance $x $y $orient]
      }
    }
  }
  lsort -real -index 0 $found
}

# Grid points
# Each point is the centre of a pitch-sized cell of a grid from the core's south-west corner,
# clipped to the core.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set points {}
for {set column 0} {[$core xMin] + $column * $pitch < [$core xMax]} {incr column} {
  for {set row 0} {[$core yMin] + $row * $pitch < [$core yMax]} {incr row} {
    set x1 [expr {[$core xMin] + $column * $pitch}]
    set y1 [expr {[$core yMin] + $row * $pitch}]
    set x2 [expr {min($x1 + $pitch, [$core xMax])}]
    set y2 [expr {min($y1 + $pitch, [$core yMax])}]
    lappend points [list [format "spare_%02d_%02d" $column $row] [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] grid]
  }
}

# Control groups, inside the placed bounding box of each unit. A unit with two groups is split
# at its median along its longer side.
proc grid_cell {x y} {
  global core pitch
  list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]
}
foreach entry $::env(SPARE_CONTROL) {
  lassign [split $entry :] unit count
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no cell of $unit"
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keys [expr {$wide ? $xs : $ys}]
  set order [lsort -integer -indices $keys]
  set size [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set sum_x 0
    set sum_y 0
    set members [lrange $order [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    foreach index $members {
      incr sum_x [lindex $xs $index]
      incr sum_y [lindex $ys $index]
    }
    set px [expr {$sum_x / [llength $members]}]
    set py [expr {$sum_y / [llength $members]}]
    lassign [grid_cell $px $py] column row
    set name [format "spare_%02d_%02dc" $column $row]
    set suffix ""
    while {[lsearch -index 0 $points $name$suffix] >= 0} {
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
    lappend points [list $name$suffix $px $py $unit]
  }
}

# A trial may keep a single group
if {[info exists ::env(SPARE_ONLY)] && $::env(SPARE_ONLY) ne ""} {
  set points [lsearch -all -inline -glob -index 0 $points $::env(SPARE_ONLY)]
}

# Points under a memory, its halo or a gap in the rows move to the nearest free area, and a
# moved point closer than half a pitch to a kept one merges into it.
set flop_width [lindex [lindex $group_cells 0] 2]
set kept {}
set moved {}
foreach point $points {
  lassign $point name px py kind
  set free 0
  set y [lindex [rows_of $py [expr {$py + 1}]] 0]
  foreach segment [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}] {
    if {[lindex $segment 0] <= $px && $px < [lindex $segment 1]} {
      set free 1
    }
  }
  foreach memory $memories {
    if {[overlaps $memory [list $px $py [expr {$px + 1}] [expr {$py + 1}]]]} {
      set free 0
    }
  }
  if {$free || $kind ne "grid"} {
    lappend kept [list $name $px $py $kind]
    continue
  }
  foreach reach [list [expr {4 * $dbu}] [expr {12 * $dbu}] [expr {40 * $dbu}]] {
    set nearest [lindex [candidates $px $py $flop_width $reach] 0]
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    error "spares: no free area near $name"
  }
  lassign $nearest distance x y
  lappend moved [list $name [expr {$x + $flop_width / 2}] [expr {$y + $row_height / 2}] $kind $px $py]
}
set merged {}
foreach point $moved {
  lassign $point name px py
  set near ""
  foreach other $kept {
    if {hypot([lindex $other 1] - $px, [lindex $other 2] - $py) < $pitch / 2.0} {
      set near [lindex $other 0]
      break
    }
  }
  if {$near ne ""} {
    lappend merged "$name $near"
  } else {
    lappend kept [lrange $point 0 3]
  }
  puts "spares: $name moves from ([expr {[lindex $point 4] / double($dbu)}], [expr {[lindex $point 5] / double($dbu)}])\
    to ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}])[expr {$near ne "" ? ", merged into $near" : ""}]"
}
puts "spares: [llength $points] points, [llength $moved] moved, [llength $merged] merged, [llength $kept] groups"

# Placement
set added {}
set tie_nets {}
set removed_fill 0
foreach point $kept {
  lassign $point group px py kind
  set tie_net [odb::dbNet_create $block ${group}_lo]
  $tie_net setSigType SIGNAL
  lappend tie_nets ${group}_lo
  foreach cell $group_cells {
    lassign $cell suffix master width
    set inst [odb::dbInst_create $block $master ${group}_$suffix]
    set placed 0
    foreach reach [list [expr {4 * $dbu}] [expr {12 * $dbu}] [expr {40 * $dbu}]] {
      foreach candidate [candidates $px $py $width $reach] {
        lassign $candidate distance x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[reachable $inst]} {
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "spares: no free site for ${group}_$suffix"
    }
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    dict unset gap_cache $y

    # Fill under the cell
    set kept_fill {}
    foreach entry [expr {[dict exists $fill $y] ? [dict get $fill $y] : {}}] {
      lassign $entry f1 f2 fill_name
      if {$f1 < $x + $width && $x < $f2} {
        set fill_inst [$block findInst $fill_name]
        if {$fill_inst ne "NULL"} {
          odb::dbInst_destroy $fill_inst
          incr removed_fill
        }
      } else {
        lappend kept_fill $entry
      }
    }
    dict set fill $y $kept_fill

    # Every input on the tie net
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
}
puts "spares: [llength $kept] groups, [llength $added] cells placed, $removed_fill fill cells taken out"

# The database comes from a DEF, which keeps no global connection rules
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
filler_placement -prefix FILLER_SPARE_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed
foreach {file names} [list added.txt $added rerouted.txt $tie_nets merged.txt $merged] {
  set out [open $::env(STAGE_DIR)/$file w]
  puts -nonewline $out [join [concat $names {{}}] \n]
  close $out
}
set out [open $::env(STAGE_DIR)/groups.txt w]
foreach point $kept {
  lassign $point group px py kind
  puts $out [format "%s %.3f %.3f %s" $group [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $kind]
}
close $out
write_def $::env(STAGE_DIR)/patched.def
write_db $::env(STAGE_DIR)/patched.odb
