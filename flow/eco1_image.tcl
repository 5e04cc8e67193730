# Picture of what ECO 1 changed in one revision's layout: the added cells (ADDED_FILE) and the
# wires of the nets routed again (NETS_FILE), over the area that holds the added cells and a
# margin (IMAGE_MARGIN um). Highlights are not drawn without a window, so this session removes
# every other standard cell and wire before drawing; the memories stay for orientation.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# The supply mesh would hide the cells
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set units [$block getDbUnitsPerMicron]
set added [dict create]
foreach name [read_names $::env(ADDED_FILE)] {
  dict set added $name 1
}
set rerouted [dict create]
foreach name [read_names $::env(NETS_FILE)] {
  dict set rerouted $name 1
}
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set box {}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1 image: no instance $name in $::env(DEF_FILE)"
  }
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                  [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
if {$box eq {}} {
  error "eco1 image: $::env(ADDED_FILE) names no instance"
}
set margin [expr {$::env(IMAGE_MARGIN) * $units}]
set area {}
foreach value $box sign {-1 -1 1 1} {
  lappend area [expr {($value + $sign * $margin) / double($units)}]
}
puts "eco1 image: area $area um"
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
