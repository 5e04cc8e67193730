# Hold repair on the extracted routes, by the layout tool's routed repair, which routes its
# changes again and takes back a round that loses
set start [clock seconds]
repair_routed_timing -rounds 2 -skip_design -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts "route: routed hold repair [expr {[clock seconds] - $start}] s"

# The router's markers after the repair replace those of the first detailed route.
detailed_route -check_only -output_drc $::env(STAGE_DIR)/route_drc.rpt
