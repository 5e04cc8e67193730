# Congestion of the placed design, from a trial global route that changes nothing
set routable [check_routability -report_file $::env(STAGE_DIR)/congestion.rpt]
puts "place: trial route [expr {$routable ? {clean} : {congested, see congestion.rpt}}]"
