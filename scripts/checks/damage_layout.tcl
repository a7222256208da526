# A layout damaged by one case of tests/cases/checks, written back as DEF and Verilog
source [file dirname [info script]]/layout.tcl

foreach lef $::env(CHECK_LEF_FILES) { read_lef $lef }
read_def [need_file CHECK_DEF]
source [need_file CHECK_CASE]
write_def $::env(DAMAGED_DEF)
write_verilog $::env(DAMAGED_NETLIST)
