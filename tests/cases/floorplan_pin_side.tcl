# check_floorplan floorplan -- an RE input moved to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name re_valid -layer M5 -location [list 20 [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary
