# clock-tree -- one clk_core register moved behind a closed spare gate, so that no clock edge reaches it
# layout: routed
# expect: FAIL clk_core arrival
set block [ord::get_db_block]
set spare_net ""
set register ""
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { [[$inst getMaster] isBlock] } { continue }
  if { [string match spare_* [$inst getName]] } {
    if { $spare_net eq "" } { set spare_net [[$inst findITerm CLK] getNet] }
  } elseif { $register eq "" } {
    set register $inst
  }
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $spare_net
