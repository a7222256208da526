# check_floorplan placed -- a spare clock gate's ENA moved from its island's tie net to a logic net
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [is_spare $inst] && [regexp {^ICGx} [[$inst getMaster] getName]] } { set gate $inst; break }
}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![is_spare $inst] } { set flop $inst; break }
}
# The island's tie net is dont_touch, as an ECO finds it.
[[$gate findITerm ENA] getNet] setDoNotTouch 0
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect [[$flop findITerm QN] getNet]
