# Port classes: slack, register count and clock arrival against the mean, in STAGE_DIR/port_classes.rpt
source flow/port_registers.tcl

proc worst_port_path {class delay scene} {
  set worst {}
  foreach side {inputs outputs} {
    set ports [port_class_ports $class $side]
    if {![llength $ports]} {
      continue
    }
    set option [expr {$side eq "inputs" ? "-from" : "-to"}]
    foreach path [find_timing_paths $option $ports -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    error "port class $class: no $delay path at scene $scene"
  }
  return $worst
}

proc port_pin_distance {register ports} {
  set block [ord::get_db_block]
  set box [[$block findInst $register] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach port $ports {
    set pin [[$block findBTerm $port] getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  expr {$nearest / double([$block getDbUnitsPerMicron])}
}

set ::clock_tree_built 1
set scenes [port_scenes]
set port_registers [find_port_registers]
set sides [port_register_sides $port_registers]
set means [dict create]
foreach clock {core_clk hclk} {
  foreach scene $scenes {
    dict set means $clock $scene [mean_clock_arrival $clock $scene]
  }
}

set rows {}
set paths {}
dict for {class registers} $port_registers {
  set clock [dict get $::port_classes $class clock]
  set setup [worst_port_path $class max ss]
  set hold [worst_port_path $class min ff]
  lappend paths $class $setup $hold
  set row [list $class [dict size $registers] [get_property $setup slack] [get_property $hold slack]]
  foreach scene $scenes {
    set offsets [lmap register [dict keys $registers] {
      expr {[port_clock_arrival $register $clock $scene] - [dict get $means $clock $scene]}
    }]
    lappend row [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
  }
  set distances {}
  foreach register [dict keys $registers] {
    if {[dict exists $sides $register]} {
      lappend distances [port_pin_distance $register [lindex [dict get $sides $register] 1]]
    }
  }
  lappend row [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : "-"}]
  lappend rows $row
}

set report [open $::env(STAGE_DIR)/port_classes.rpt w]
puts $report "Port classes, function mode. Arrivals are the middle of early and late at the register's clock pin,"
puts $report "less the mean of all registers of the clock (ps). The pin column is the farthest register from"
puts $report "its nearest pin, counted over the registers whose classes all lie on one edge."
foreach clock {core_clk hclk} {
  puts $report [format "mean arrival %s: SS %.1f FF %.1f" $clock [dict get $means $clock ss] [dict get $means $clock ff]]
}
puts $report ""
set heading [format "%-10s %9s %9s %9s %15s %15s %10s" class registers "setup SS" "hold FF" "SS min..max" "FF min..max" "pin (um)"]
puts $report $heading
puts "ports: $heading"
foreach row $rows {
  lassign $row class count setup hold ss_min ss_max ff_min ff_max distance
  set line [format "%-10s %9d %9.1f %9.1f %7.1f..%-7.1f %7.1f..%-7.1f %10s" $class $count $setup $hold \
    $ss_min $ss_max $ff_min $ff_max [expr {$distance eq "-" ? "-" : [format %.1f $distance]}]]
  puts $report $line
  puts "ports: $line"
}

puts $report "\nPort registers"
dict for {class registers} $port_registers {
  set groups [dict create]
  foreach register [dict keys $registers] {
    regsub {(\[[0-9]+\])?\$.*$} $register {} base
    regsub {\[[0-9]+\]$} $base {} base
    dict incr groups $base
  }
  puts $report "$class: [join [lmap {name count} $groups {expr {$count > 1 ? "$name ($count)" : $name}}] {, }]"
}

foreach {class setup hold} $paths {
  puts $report "\nWorst setup path of $class at SS"
  close $report
  report_checks -from [get_property $setup startpoint] -to [get_property $setup endpoint] -path_delay max -scenes ss \
    -fields {slew cap fanout} -digits 1 >> $::env(STAGE_DIR)/port_classes.rpt
  set report [open $::env(STAGE_DIR)/port_classes.rpt a]
}
close $report
