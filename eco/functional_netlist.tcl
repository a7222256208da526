# Netlist of the ECO's database for the equivalence check: no physical-only cells, and no scan outputs, which the
# RTL ties low in functional mode
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } { set signal 1 }
  }
  if { !$signal } { lappend physical_only $master }
}

foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical_only $::env(ECO_NETLIST)
