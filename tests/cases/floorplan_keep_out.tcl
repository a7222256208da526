# check_floorplan placed -- a cell placed against the side of an estimate SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^u_est_buffer.*u_macro$} [$inst getName]] } { set box [$inst getBBox]; break }
}
foreach inst [$block getInsts] {
  if { [regexp {^BUF} [[$inst getMaster] getName]] } {
    $inst setLocation [expr { [$box xMax] + 270 }] [expr { [$box yMax] - 5400 }]
    break
  }
}
