# shift-hold -- 150 ps of extra hold uncertainty at the flop in position 200 of chain 9, as a late leaf would give it
# expect: FAIL chain 9 hold .*\(200\)
foreach cell [dict get $chains 9 cells] {
  lassign $cell position name kind
  if { $position == 200 && $kind eq "flop" } { set_clock_uncertainty -hold 160 [get_pins "$name/CLK"] }
}
