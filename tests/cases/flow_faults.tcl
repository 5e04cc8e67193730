# Bad input of the flow checks: a copy of a stage's database with a memory turned, a memory
# unplaced, and a cell taken off its supply.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set memories [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
[lindex $memories 0] setPlacementStatus PLACED
[lindex $memories 0] setOrient R90
[lindex $memories 1] setPlacementStatus NONE

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DFFHQNx1_ASAP7_75t_L" || [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "faults: [$inst getName] taken off its supply"
      }
    }
    break
  }
}
write_db $::env(FAULT_DB)
