# Worst setup at SS and hold at FF by path class, in STAGE_DIR/path_classes.rpt
# Reads INPUT_DB with both corners (TIMING_CORNERS). A placed database is timed with ideal clocks
# and parasitics from placement; from the clock tree on, clocks are propagated, and a routed
# database (PATH_SPEF_SS and PATH_SPEF_FF) takes its extracted parasitics.
source flow/load.tcl

# The port budgets count from the registers' mean clock arrival, so the SDC is read again once
# the parasitics are in.
set stage $::env(PATH_STAGE)
if {[info exists ::env(PATH_SPEF_SS)]} {
  read_spef -corner ss $::env(PATH_SPEF_SS)
  read_spef -corner ff $::env(PATH_SPEF_FF)
} else {
  estimate_parasitics -placement
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Flops and memories by instance name
set flops [get_cells -filter "ref_name == $::env(SCAN_FLOP)"]
set memories [get_cells -filter "ref_name =~ fakeram*"]
proc unit_flops {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell ref_name] eq $::env(SCAN_FLOP)} {
        lappend cells $cell
      }
    }
  }
  return $cells
}
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}

set clock_ports [get_ports {core_clk hclk}]
set inputs [lmap port [all_inputs] {expr {[lsearch -exact $clock_ports $port] < 0 ? $port : [continue]}}]

# Each class: a description and the -from and -to of its paths. Register classes run from flops to
# the flops of their units, so that port and memory paths count in their own classes only.
set classes [list \
  inputs "input ports to registers" [list -from $inputs] \
  outputs "registers to output ports" [list -to [all_outputs]] \
  memory "memory reads, and writes into the memories" {} \
  crossing "u_res_out.last_taken to u_stream.ready, across the die" \
    [list -from [get_cells {u_res_out.last_taken*}] -to [data_pins [unit_flops {u_stream.ready*}]]] \
  match "flops to the match arrays' flops" [list -from $flops -to [data_pins [unit_flops {u_match_*}]]] \
  warp "flops to the warp windows' flops" [list -from $flops -to [data_pins [unit_flops {u_warp_*}]]] \
  datapath "flops to the other datapath flops (line buffers, census, classifiers, medians)" \
    [list -from $flops -to [data_pins [unit_flops {u_lb_* u_census_* u_classify_* u_median_*}]]] \
  control "flops to the control flops (stream, results, counts, registers, crossings)" \
    [list -from $flops -to [data_pins [unit_flops {u_stream.* u_res_out.* u_stats.* u_stats_sync.* u_regs.* u_cfg_sync.* u_reset_sync.*}]]] \
]

proc worst_path {options delay scene} {
  set paths [find_timing_paths {*}$options -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}
proc class_paths {class options delay scene} {
  global memories
  if {$class ne "memory"} {
    return [worst_path $options $delay $scene]
  }
  set read [worst_path [list -from $memories] $delay $scene]
  set write [worst_path [list -to [get_pins -of_objects $memories -filter "direction == input"]] $delay $scene]
  if {$read eq ""} {
    return $write
  }
  if {$write eq "" || [get_property $read slack] <= [get_property $write slack]} {
    return $read
  }
  return $write
}

set report [open $::env(STAGE_DIR)/path_classes.rpt w]
puts $report "Path classes, function mode, $stage: worst setup at SS and worst hold at FF (ps)"
puts $report [expr {$stage eq "place" ? "Clocks ideal, parasitics from placement" : "Clocks propagated"}]
puts $report ""
set heading [format "%-9s %9s %9s  %s" class "setup SS" "hold FF" "worst setup path"]
puts $report $heading
puts "classes: $heading"
set worst_setups {}
foreach {class description options} $classes {
  set setup [class_paths $class $options max ss]
  set hold [class_paths $class $options min ff]
  if {$setup eq "" || $hold eq ""} {
    error "path class $class: no path at one of the corners"
  }
  lappend worst_setups $class $setup
  set line [format "%-9s %9.1f %9.1f  %s -> %s" $class [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
  puts $report $line
  puts "classes: $line"
}
puts $report ""
foreach {class description options} $classes {
  puts $report "$class: $description"
}
foreach {class setup} $worst_setups {
  puts $report "\nWorst setup path of $class at SS"
  close $report
  report_checks -from [get_property $setup startpoint] -to [get_property $setup endpoint] -path_delay max -scenes ss \
    -fields {slew cap fanout} -digits 1 >> $::env(STAGE_DIR)/path_classes.rpt
  set report [open $::env(STAGE_DIR)/path_classes.rpt a]
}
close $report
