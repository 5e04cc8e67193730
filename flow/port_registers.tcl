# Port registers of stereo_occ, by class of ports

# Clock, pin edge (flow/outline.py), inputs and outputs of each class. The scan, test and reset
# ports belong to no class.
set ::port_classes {
  pixel {
    clock core_clk edge west
    inputs {pix_left[*] pix_right[*] pix_valid} outputs {pix_ready}
  }
  frame_sync {
    clock core_clk edge west
    inputs {frame_sync} outputs {}
  }
  res_ready {
    clock core_clk edge east
    inputs {res_ready} outputs {}
  }
  result {
    clock core_clk edge east
    inputs {} outputs {res_left_disp[*] res_left_class[*] res_right_disp[*] res_right_class[*] res_sof res_eol res_valid}
  }
  ahb {
    clock hclk edge north
    inputs {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} outputs {hrdata[*] hreadyout hresp}
  }
  irq {
    clock hclk edge north
    inputs {} outputs {irq}
  }
}

# A synchronizer's first stage samples its input at any time, so it is no port register.
set ::port_register_exclude {*.u_*sync.sample*}

proc port_class_ports {class side} {
  set ports {}
  foreach pattern [dict get $::port_classes $class $side] {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      error "port class $class: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# Flip-flops only: memories and clock gates are left out.
proc port_register_candidates {} {
  set candidates [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_memory] || [string match $::env(CLOCK_GATE_PATTERN) [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    if {![string match $::port_register_exclude $name]} {
      dict set candidates $name 1
    }
  }
  return $candidates
}

# Registers that a port reaches through logic alone (at their data pin D), or whose output reaches
# the port through logic alone. Case analysis holds scan_en and test_mode, so the scan path and the
# reset bypass are not followed.
proc port_register_names {port side candidates} {
  if {$side eq "inputs"} {
    set pins [get_fanout -from $port -endpoints_only]
    set wanted D
  } else {
    set pins [get_fanin -to $port -startpoints_only]
    set wanted CLK
  }
  set names {}
  foreach pin $pins {
    if {[regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst pin_name] && $pin_name eq $wanted
        && [dict exists $candidates $inst]} {
      lappend names $inst
    }
  }
  lsort -unique $names
}

# {class {register {port ...}}} for every class
proc find_port_registers {} {
  set candidates [port_register_candidates]
  set found [dict create]
  dict for {class spec} $::port_classes {
    set registers [dict create]
    foreach side {inputs outputs} {
      foreach port [port_class_ports $class $side] {
        foreach name [port_register_names $port $side $candidates] {
          dict lappend registers $name [get_full_name $port]
        }
      }
    }
    if {![dict size $registers]} {
      error "port class $class: no register found"
    }
    dict set found $class $registers
  }
  return $found
}

# Middle of the early and late arrival of the rising clock edge at a register's clock pin, as the
# port budgets count it
proc port_clock_arrival {register clock scene} {
  set pin [get_pins $register/CLK]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    error "$register: no arrival of $clock at scene $scene"
  }
  expr {($early + $late) / 2}
}

# Scenes that the port figures need
proc port_scenes {} {
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach needed {ss ff} {
    if {$needed ni $scenes} {
      error "port registers: scene $needed is not loaded (scenes: $scenes)"
    }
  }
  list ss ff
}

# {register {edge ports}} of the registers whose classes all lie on one edge; the others (the reset
# fan-out register) are left out.
proc port_register_sides {port_registers} {
  set edges [dict create]
  set ports_of [dict create]
  dict for {class registers} $port_registers {
    dict for {register ports} $registers {
      dict lappend edges $register [dict get $::port_classes $class edge]
      dict lappend ports_of $register {*}$ports
    }
  }
  set sides [dict create]
  dict for {register edge_list} $edges {
    set edge_list [lsort -unique $edge_list]
    if {[llength $edge_list] == 1} {
      dict set sides $register [list $edge_list [lsort -unique [dict get $ports_of $register]]]
    }
  }
  return $sides
}
