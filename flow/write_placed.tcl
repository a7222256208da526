# Placed design as DEF and Verilog, for sign-off's early run and the equivalence check
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# The equivalence check compares functional mode, where the RTL ties scan_out low: its copy has no scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^scan_out\[} [$bterm getName]] } { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(PLACED_EQUIVALENCE_NETLIST)
