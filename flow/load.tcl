# Technology, cells and memories
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
# The stages from the clock tree on time the slow and the fast corner together. The memories
# have a typical view only, so both corners read the same one.
if {[info exists ::env(TIMING_CORNERS)]} {
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_TOP)
}
read_sdc $::env(FUNC_SDC)

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the power grid analysis, so they get the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)
