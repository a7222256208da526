# Placed design as DEF and Verilog, for sign-off's early run and the equivalence check
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
