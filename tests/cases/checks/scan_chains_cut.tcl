# scan-chains -- chain 3 cut after its first flop from position 100 on, which now drives scan_out[3]
# expect: FAIL chain lengths from the netlist
set block [ord::get_db_block]
set chain_file [open $::env(CHECK_CHAINS)]
set chain ""
while { [gets $chain_file line] >= 0 } {
  regexp {^chain (\d+) } $line -> chain
  # a lockup latch can stand at any position, so the cut takes the next flop
  if { $chain eq "3" && [regexp {^(\d+) (\S+) flop } $line -> position name] && $position >= 100 } { break }
}
close $chain_file
set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
if { $flop eq "NULL" } { set flop [$block findInst $name] }
set port [$block findBTerm {scan_out[3]}]
$port disconnect
$port connect [[$flop findITerm QN] getNet]
