# Scan flop swap
# SI and SE stay open until the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_SOURCE_FLOP)} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__swap"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops to $::env(SCAN_FLOP)"
global_connect
