# Worst slack of each port at each corner of TIMING_CORNERS, setup (max) and hold (min), written
# as "port corner side slack". A port without a path is written as "none", so that a reader can
# tell it from a slack. Clock and supply ports are left out.
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
      dict set ports [get_full_name $port] $port
    }
  }
  set stream [open $file w]
  foreach name [lsort [dict keys $ports]] {
    if {$name in $clock_ports} {
      continue
    }
    set port [dict get $ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach corner $::env(TIMING_CORNERS) {
      foreach delay {max min} {
        set worst none
        foreach path [find_timing_paths $side $port -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
          }
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne "none"} {
          set worst [format %.3f $worst]
        }
        puts $stream "$name $corner $delay $worst"
      }
    }
  }
  close $stream
}
