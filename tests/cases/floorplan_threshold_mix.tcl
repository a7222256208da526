# check_floorplan placed -- every second logic cell swapped to its SLVT twin; dont_touch cells (the spare gates and
# tie cells) refuse a new master, so they keep theirs
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_L$} $name -> stem] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [incr count] % 2 } { continue }
  set twin [$db findMaster ${stem}_SL]
  if { $twin ne "NULL" } { $inst swapMaster $twin }
}
