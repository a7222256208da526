# check_floorplan floorplan -- the FIFO register file unflipped in place, so its pins face the west core edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    set before [[$inst getBBox] xMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + $before - [[$inst getBBox] xMin] }] $y
    $inst setPlacementStatus FIRM
  }
}
