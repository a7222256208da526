# check_floorplan placed -- chain 3 cut after its first 100 flops and ended there
source $::env(MOONBOW_ROOT)/flow/scan_lib.tcl
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
for { set count 0 } { $count < 100 } { incr count } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } { set net [flop_output_net [$iterm getInst]]; break }
    if { [is_buffer_or_inverter [$iterm getInst]] && [$iterm isInputSignal] } { set net [[output_iterm [$iterm getInst]] getNet]; break }
  }
}
set port [$block findBTerm {scan_out[3]}]
$port disconnect
$port connect $net
