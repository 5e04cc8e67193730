# ECO 1 routing: only the nets whose pins changed are routed
# Every other net is held as special wiring, because the detailed router otherwise moves
# neighbours and clock trunks as well. The held nets' wires are taken back from the patched
# DEF afterwards (scripts/def_splice.py), so this session reads the DEF and not the database.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set routed {}
set list [open $::env(REROUTED_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set routed $name 1
}
close $list

# Held nets as special wiring
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco1 route: $held nets held, [dict size $routed] to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
write_def $::env(STAGE_DIR)/routed.def

# The router's markers on the changed nets
set markers 0
set drc [open $::env(STAGE_DIR)/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
if {$markers} {
  error "eco1 route: $markers router markers left"
}
puts "eco1 route: no router markers"
