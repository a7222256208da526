# check_flow -- an output port that no constraint covers
set block [ord::get_db_block]
set net [[[$block findBTerm re_ready] getNet] getName]
set port [odb::dbBTerm_create [$block findNet $net] spare_out]
$port setIoType OUTPUT
