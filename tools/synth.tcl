# Synthesis of stereo_occ, with settings from the environment

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES) {*}$::env(MACRO_LIB_FILES)

# Design
read_rtl -top $top -parameter DISP_RANGE=$::env(DISP_RANGE) {*}$::env(RTL_FILES)

# Registers stay as written (same polarity, no merging of constant or equal ones), so that the
# sign-off register check and the scan chains can name every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated cells and must stay where the RTL put them.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
