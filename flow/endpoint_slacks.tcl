# Worst endpoints of the routed design at each corner, from the flow's own extraction
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
# One SPEF serves both corners. With SPEF_BY_CORNER at 1 it is read once for each corner, as
# sign-off's notes on several corners in one session advise; at 0, once for both.
if {[info exists ::env(SPEF_BY_CORNER)] && $::env(SPEF_BY_CORNER)} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  read_spef $::env(SPEF_FILE)
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

foreach scene $::env(TIMING_CORNERS) {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
        -format end -digits 2
    }
    set out [open $::env(SLACK_DIR)/$scene.$side.txt w]
    puts $out $text
    close $out
  }
}
