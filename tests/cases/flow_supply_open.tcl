# check_flow -- one lockup latch without its VDD connection
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {^DLL} [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
