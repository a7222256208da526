# clock-tree -- one clk_core register clocked about 45 ps late by three buffers ahead of its clock pin
# layout: routed
# expect: FAIL clk_core register spread
set block [ord::get_db_block]
set late ""
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] } {
    set late $pin
    break
  }
}
insert_buffer -load_pins $late -buffer_cell BUFx2_ASAP7_75t_L -buffer_name late_register -net_name late_register
insert_buffer -load_pins $late -buffer_cell BUFx2_ASAP7_75t_L -buffer_name late_register_2 -net_name late_register_2
insert_buffer -load_pins $late -buffer_cell BUFx2_ASAP7_75t_L -buffer_name late_register_3 -net_name late_register_3
