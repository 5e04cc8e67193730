# Bad input of the flow checks: the fabric clock and every port budget are missing, so the
# fabric registers and the ports are unconstrained, and one exception names a pin that the
# design does not have.
create_clock -name core_clk -period 673.4 [get_ports core_clk]
set_false_path -hold -to [get_pins {u_reset_sync.u_missing.sample*/D}]
