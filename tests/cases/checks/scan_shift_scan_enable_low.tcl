# scan-shift -- the flop in position 200 of chain 7 has its SE pin tied low, so it captures D in shift
# expect: FAIL chain 7:
set block [ord::get_db_block]
set chain_file [open $::env(CHECK_CHAINS)]
set chain ""
while { [gets $chain_file line] >= 0 } {
  regexp {^chain (\d+) } $line -> chain
  if { $chain eq "7" && [regexp {^200 (\S+) flop } $line -> name] } { break }
}
close $chain_file
set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
if { $flop eq "NULL" } { set flop [$block findInst $name] }
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
