# Bad inputs of the port class table: a placed database, which has one scene only (PORT_CASE=scene),
# and a class whose only input reaches nothing but a synchronizer's first stage (PORT_CASE=reset)
source flow/load.tcl
if {$::env(PORT_CASE) eq "scene"} {
  source flow/port_report.tcl
} else {
  source flow/port_registers.tcl
  set ::port_classes {reset {clock core_clk edge west inputs {core_rst_n} outputs {}}}
  find_port_registers
}
