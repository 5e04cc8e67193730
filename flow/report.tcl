# Placed timing
# Clocks are still ideal (no tree yet), so these figures hold no latency or skew.
estimate_parasitics -placement
set report $::env(STAGE_DIR)/timing.rpt
puts "clocks ideal, parasitics estimated from placement"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_tns
