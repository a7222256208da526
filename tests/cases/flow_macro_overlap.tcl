# check_flow -- the profile SRAM pushed onto its neighbour
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x32" } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x - 12000 }] $y
    $inst setPlacementStatus FIRM
  }
}
