# check_flow -- an exception on a synchronizer that the netlist lacks
set_false_path -hold -to [get_pins -hierarchical u_missing*stage1_q*/D]
