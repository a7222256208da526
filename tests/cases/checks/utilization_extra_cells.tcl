# utilization -- 1,500 um2 of buffers added to the floorplan's netlist in the same core
# expect: FAIL starting utilization
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
for { set index 0 } { $index < 4700 } { incr index } {
  odb::dbInst_create $block $master case_extra_$index
}
