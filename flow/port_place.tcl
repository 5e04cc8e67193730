# Port registers beside their pins
# Each register goes to the core edge of its class, level with the mean of its pins. The reset
# fan-out register, which classes on two edges share, stays where it is. Registers moved alone
# left their input logic behind, and the pixel paths then crossed the die twice (-75 ps placed).
# So the registers are held while an incremental placement brings their logic to them, and are
# then freed for the legalization.
source flow/port_registers.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round(4.0 * $unit)}]

set port_registers [find_port_registers]
set sides [port_register_sides $port_registers]
set held {}
dict for {register side} $sides {
  lassign $side edge ports
  set xs {}
  set ys {}
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inst [$block findInst $register]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch $edge {
    west {
      set x [expr {[$core xMin] + $depth}]
      set y [expr {$y - $height / 2}]
    }
    east {
      set x [expr {[$core xMax] - $depth - $width}]
      set y [expr {$y - $height / 2}]
    }
    north {
      set x [expr {$x - $width / 2}]
      set y [expr {[$core yMax] - $depth - $height}]
    }
    default {
      error "port register $register: no placement for edge $edge"
    }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
set kept [lmap register [lsort -unique [concat {*}[lmap registers [dict values $port_registers] {dict keys $registers}]]] {
  expr {[dict exists $sides $register] ? [continue] : $register}
}]
puts "ports: [llength $held] port registers placed beside their pins, [llength $kept] left in place: $kept"

set start [clock seconds]
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ports: incremental placement [expr {[clock seconds] - $start}] s"
