# hold-buffers -- 32 delay cells in series before every clk_fab register input, as a hold repair gone wrong would leave
# expect: FAIL hold-buffer area
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set count 0
foreach pin [all_registers -clock [get_clocks clk_fab] -data_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL" } { continue }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for { set stage 0 } { $stage < 32 } { incr stage } {
    set buffer [odb::dbInst_create $block $delay_master case_delay_[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$count]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}
