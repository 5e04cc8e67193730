# Frozen netlist
# Repair may size and buffer, but swaps no pins and rebuilds no logic. The setting is kept in the
# database, so every later stage works under it.
set_opt_config -keep_logic 1
report_opt_config
