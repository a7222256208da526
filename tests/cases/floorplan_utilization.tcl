# check_floorplan floorplan -- 3,000 um2 of extra cells in the same core
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
for { set i 0 } { $i * $area < 3000 } { incr i } { odb::dbInst_create $block $master extra_buffer_$i }
