# Verilog netlist of a stage's database, for simulation
read_db $::env(INPUT_DB)
write_verilog $::env(NETLIST_FILE)
