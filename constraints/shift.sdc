# stereo_occ, scan shift mode (ps, fF)

set core_period 5000
set fabric_period 5000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# Mode
# Shift mode loads the chains, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so the tester drives the core reset directly.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views exist at the typical corner only, so their delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Budgets count from the mean clock arrival at the registers. In shift every port has 40% of
# the period outside the block, core_rst_n included, since test mode makes it a plain input.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]
set outside_share [expr {0.4 * $core_period}]

# Core domain ports and chains 0 to 15
set core_inputs [get_ports {core_rst_n pix_left[*] pix_right[*] pix_valid frame_sync res_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {pix_ready res_left_disp[*] res_left_class[*] res_right_disp[*] res_right_class[*] res_sof res_eol res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $outside_share $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $outside_share $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric domain ports and chain 16
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[16]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[16]}]
set_input_delay {*}$fabric_outside -max $outside_share $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $outside_share $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Clock domain crossings
# The two clocks are asynchronous. Every path between them ends in a synchronizer's first stage
# or leaves a hold register that is stable while its request crosses. Each gets a bound of
# one cycle instead of a timed check, and no hold check.
set crossing_bound $core_period

# The configuration request crosses from the fabric into a synchronizer, so it is bounded, not timed.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins {u_cfg_sync.u_request_sync.sample*/D}]
# The first stage samples an asynchronous request, so it gets no hold check.
set_false_path -hold -to [get_pins {u_cfg_sync.u_request_sync.sample*/D}]

# The acknowledge and the core's held flag cross into synchronizers in the fabric, so they are bounded.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins {u_cfg_sync.u_acknowledge_sync.sample*/D u_cfg_sync.u_held_sync.sample*/D}]
# Both are first stages of synchronizers, so they get no hold check.
set_false_path -hold -to [get_pins {u_cfg_sync.u_acknowledge_sync.sample*/D u_cfg_sync.u_held_sync.sample*/D}]

# The core reads the configuration hold register two or more core cycles after it loads, so the path
# is bounded, not timed against hclk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_cfg_sync.hold_*}] -to [get_clocks core_clk]
# The hold register does not change while its request is outstanding, so no hold check.
set_false_path -hold -from [get_cells {u_cfg_sync.hold_*}] -to [get_clocks core_clk]

# The counts request crosses from the core into a synchronizer, so it is bounded, not timed.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins {u_stats_sync.u_request_sync.sample*/D}]
# A synchronizer's first stage, so no hold check.
set_false_path -hold -to [get_pins {u_stats_sync.u_request_sync.sample*/D}]

# The counts acknowledge crosses from the fabric into a synchronizer, so it is bounded, not timed.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins {u_stats_sync.u_acknowledge_sync.sample*/D}]
# A synchronizer's first stage, so no hold check.
set_false_path -hold -to [get_pins {u_stats_sync.u_acknowledge_sync.sample*/D}]

# The fabric reads the counts hold register two or more fabric cycles after it loads, so the path
# is bounded, not timed against core_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_stats_sync.arr_*}] -to [get_clocks hclk]
# The counts hold register does not change while its request is outstanding, so no hold check.
set_false_path -hold -from [get_cells {u_stats_sync.arr_*}] -to [get_clocks hclk]
