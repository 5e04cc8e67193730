# Timing ECO on the routed database of stereo_occ
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/timing_report.tcl
set block [ord::get_db_block]

# Routed timing
# The margins are the gap measured between this extraction and sign-off's on the same layout, so
# a path that passes here by less than its margin is taken as a miss.
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
  read_spef $::env(STAGE_DIR)/$::env(DESIGN_TOP).spef
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
extracted_timing
timing_report $::env(STAGE_DIR)/before.rpt "parasitics extracted from the routed wires, before the ECO"
set setup_worst [tcl::mathfunc::min {*}[lmap scene $::env(TIMING_CORNERS) {lindex [corner_slack $scene max] 0}]]
set hold_worst [tcl::mathfunc::min {*}[lmap scene $::env(TIMING_CORNERS) {lindex [corner_slack $scene min] 0}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps (margin %s), hold %.1f ps (margin %s), %d electrical violations" \
  $setup_worst $::env(ECO_SETUP_MARGIN) $hold_worst $::env(ECO_HOLD_MARGIN) $electrical]

if {$setup_worst >= $::env(ECO_SETUP_MARGIN) && $hold_worst >= $::env(ECO_HOLD_MARGIN) && $electrical == 0} {
  puts "eco: nothing to repair"
  set changed {}
} else {
  # Cells before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair
  # Only new and resized cells may move, so every cell is locked around the legalisation and
  # given back its status after it.
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the nets whose cells changed
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
  check_placement -verbose
  extracted_timing
  puts "eco: [llength $changed] cells added, resized or moved"
}

# Router markers of the ECO's own route, or the routing stage's where nothing changed
if {![llength $changed]} {
  file copy -force $::env(ROUTE_DIR)/route_drc.rpt $::env(STAGE_DIR)/route_drc.rpt
}
set changes [open $::env(STAGE_DIR)/changed.txt w]
puts $changes [join $changed \n]
close $changes
timing_report $::env(STAGE_DIR)/timing.rpt "parasitics extracted from the routed wires, after the ECO"
source flow/save.tcl
