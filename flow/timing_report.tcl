# Slack at each corner, worst paths and electrical limits

proc corner_slack {scene side} {
  set found [sta::find_scene $scene]
  list [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
}

proc timing_report {file note} {
  set report [open $file w]
  puts $report $note
  foreach scene $::env(TIMING_CORNERS) {
    lassign [corner_slack $scene max] setup_wns setup_tns
    lassign [corner_slack $scene min] hold_wns hold_tns
    set line [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $report $line
    puts "timing: $line"
  }
  close $report
  foreach scene $::env(TIMING_CORNERS) {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  report_design_area
}
