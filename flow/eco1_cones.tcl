# Fan-in cones of ECO 1's changed registers and outputs, in the patched RTL's synthesized netlist
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(ECO1_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# Cells where a cone stops
set stops {}
foreach cell [all_registers -cells] {
  dict set stops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set stops [$inst getName] 1
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cone of one net, depth first, each cell once
# A net that a register, memory or input port drives is a leaf of the cone, named by that pin.
proc walk {net} {
  global stops cells leaves
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set leaves $name [list port [$bterm getName]]
      return
    }
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "eco1 cones: net $name has no driver"
  }
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  if {[dict exists $stops $inst_name]} {
    dict set leaves $name [list pin $inst_name [[$iterm getMTerm] getName]]
    return
  }
  if {[dict exists $cells $inst_name]} {
    return
  }
  set pins {}
  foreach pin [$inst getITerms] {
    if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
      lappend pins [list [[$pin getMTerm] getName] [[$pin getNet] getName]]
    }
  }
  dict set cells $inst_name [list [[$inst getMaster] getName] $pins]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      if {[$input getNet] eq "NULL"} {
        error "eco1 cones: $inst_name/[[$input getMTerm] getName] is unconnected"
      }
      walk [$input getNet]
    }
  }
}

set cells {}
set leaves {}
set ends {}

# Registers: the D input's net
foreach register $::env(ECO1_REGISTERS) {
  set found [get_cells -quiet -hierarchical -filter "is_sequential" $register\$*]
  if {[llength $found] != 1} {
    error "eco1 cones: register $register matches [llength $found] cells"
  }
  set inst [sta::sta_to_db_inst $found]
  set d [$inst findITerm D]
  walk [$d getNet]
  lappend ends [list register [$inst getName] [[$inst getMaster] getName] [[$d getNet] getName]]
}

# Outputs: the port's net
foreach port $::env(ECO1_OUTPUTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1 cones: no port $port"
  }
  set net [$bterm getNet]
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "eco1 cones: port $port has no driving cell"
  }
  walk $net
  lappend ends [list output $port [$net getName]]
}

# The cone, for the script on the routed database
set out [open $::env(ECO1_CONES) w]
puts $out "# ECO 1 cones from $::env(ECO1_NETLIST), written by flow/eco1_cones.tcl"
puts $out [list set eco1_cells $cells]
puts $out [list set eco1_leaves $leaves]
puts $out [list set eco1_ends $ends]
close $out
puts "eco1 cones: [dict size $cells] cells, [dict size $leaves] leaf nets, [llength $ends] ends"
