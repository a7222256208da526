# check_floorplan floorplan -- signals allowed up to M9
[ord::get_db_block] setMaxRoutingLayer 9
