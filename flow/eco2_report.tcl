# ECO 2 timing: the used spare flops and the changed ends in both modes, and the chosen clock leaves
set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF_FILE)
source flow/clock_report.tcl
set block [ord::get_db_block]

set flops {}
set leaves [open $::env(CLOCK_LEAVES)]
foreach line [split [string trim [read $leaves]] \n] {
  lappend flops [lindex $line 0]
  dict set leaf_of [lindex $line 0] [lindex $line 1]
}
close $leaves

set report [open $::env(STAGE_DIR)/eco2_timing.rpt w]

# Worst slack of the paths into and out of each flop, and into the rewired ends
# The stage has no repair of its own, so a slack under the ECO margins fails it here; hold would
# then be mended with spare BUFx4 or INV pairs.
set short {}
proc worst {args} {
  global short
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set slack [get_property [lindex $paths 0] slack]
  set margin [expr {"max" in $args ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
  if {$slack < $margin} {
    lappend short "[format %.1f $slack] ps ($args)"
  }
  format %.1f $slack
}

foreach mode {func shift} {
  read_sdc $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  foreach scene $::env(TIMING_CORNERS) {
    foreach flop $flops {
      foreach delay {max min} {
        set into [worst -to [get_pins $flop/D] -path_delay $delay -scenes $scene]
        set scan [worst -to [get_pins $flop/SI] -path_delay $delay -scenes $scene]
        set from [worst -from [get_pins $flop/CLK] -path_delay $delay -scenes $scene]
        puts $report [format "%-5s %-2s %-5s %-22s D %7s  SI %7s  from %7s" $mode $scene \
          [expr {$delay eq "max" ? "setup" : "hold"}] $flop $into $scan $from]
      }
    }
    foreach {name pins} [list irq [get_pins {u_regs.irq$_SDFF_PP0_/D}] hrdata1 [get_ports {hrdata[1]}] \
      hrdata4 [get_ports {hrdata[4]}]] {
      puts $report [format "%-5s %-2s %-22s setup %7s  hold %7s" $mode $scene $name \
        [worst -to $pins -path_delay max -scenes $scene] [worst -to $pins -path_delay min -scenes $scene]]
    }
  }
}

# Each chosen leaf: the new flop's clock arrival against the leaf's other sinks
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach flop $flops {
  set leaf [dict get $leaf_of $flop]
  foreach scene $::env(TIMING_CORNERS) {
    set others {}
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [lindex [clock_arrival [get_pins $pin] hclk $scene] 1]
        if {[[$iterm getInst] getName] eq $flop} {
          set own $arrival
        } else {
          lappend others $arrival
        }
      }
    }
    puts $report [format "leaf %s %s: %s arrives at %.1f, the other %d sinks %s" $leaf $scene $flop $own \
      [llength $others] [spread $others]]
  }
}
foreach line $short {
  puts $report "under the margin: $line"
}
close $report
puts [exec cat $::env(STAGE_DIR)/eco2_timing.rpt]
if {[llength $short]} {
  error "eco2: [llength $short] slacks under the ECO margins"
}
