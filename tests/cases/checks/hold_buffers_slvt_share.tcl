# hold-buffers -- every second standard cell swapped to its SLVT twin
# expect: FAIL SLVT share
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![is_standard_cell $master] || ![regexp {^(.*)_L$} [$master getName] -> stem] || [incr count] % 2 } { continue }
  set twin [$db findMaster ${stem}_SL]
  if { $twin ne "NULL" } { $inst swapMaster $twin }
}
