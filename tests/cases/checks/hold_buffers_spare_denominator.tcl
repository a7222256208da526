# hold-buffers -- delay cells before clk_core register inputs, enough to pass the budget only with the spares counted
# expect: FAIL hold-buffer area .*; 9\.[0-9]+% with spares
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delay_area [master_area $delay_master]

# Areas as the check counts them
set cell_area 0.0
set spare_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_standard_cell $master] } { continue }
  set area [master_area $master]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
  }
}

# The added area D puts the hold buffers halfway between the budgets of the two denominators:
# H + D = 0.1 (A + D) + 0.05 S
set wanted [expr { int(ceil((0.1 * $cell_area + 0.05 * $spare_area - $hold_area) / 0.9 / $delay_area)) }]
set count 0
foreach pin [all_registers -clock [get_clocks clk_core] -data_pins] {
  if { $count >= $wanted } { break }
  set iterm [sta::sta_to_db_pin $pin]
  if { [[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL" } { continue }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for { set stage 0 } { $stage < 2 && $count < $wanted } { incr stage } {
    set buffer [odb::dbInst_create $block $delay_master case_delay_[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block case_delay_net_$count]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}
