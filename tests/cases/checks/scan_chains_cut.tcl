# scan-chains -- chain 3 cut after the flop in position 100, which now drives scan_out[3]
# expect: FAIL chain lengths from the netlist
set block [ord::get_db_block]
set chain_file [open $::env(CHECK_CHAINS)]
set chain ""
while { [gets $chain_file line] >= 0 } {
  regexp {^chain (\d+) } $line -> chain
  if { $chain eq "3" && [regexp {^100 (\S+) flop } $line -> name] } { break }
}
close $chain_file
set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
if { $flop eq "NULL" } { set flop [$block findInst $name] }
set port [$block findBTerm {scan_out[3]}]
$port disconnect
$port connect [[$flop findITerm QN] getNet]
