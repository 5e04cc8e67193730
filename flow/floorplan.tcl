# Floorplan of stereo_occ
source flow/load.tcl
source $::env(OUTLINE_TCL)

# Outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Memories
# The outline puts every memory on the M4 tracks, so its places are taken as they are.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
foreach slot $macro_slots {
  lassign $slot pattern x y orient
  set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "memory slot $pattern matches [llength $found] instances"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
}
foreach inst $memories {
  if {![$inst isPlaced]} {
    error "memory [$inst getName] has no slot"
  }
  $inst setPlacementStatus FIRM
}

# Pins
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl
if {$::env(SCAN_INSERTED)} {
  source $::env(FROZEN_NETLIST_TCL)
} else {
  source flow/scan_swap.tcl
}

report_design_area
source flow/save.tcl
