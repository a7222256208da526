# check_floorplan floorplan -- the M9 straps of VSS taken out
set net [[ord::get_db_block] findNet VSS]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" } { odb::dbSBox_destroy $wire }
  }
}
