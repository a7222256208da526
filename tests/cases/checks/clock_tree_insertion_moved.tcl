# clock-tree -- clk_core's register tree about 30 ps later behind two more buffers at its root
# layout: routed
# expect: FAIL clk_core mean insertion
set port_net [get_nets -of_objects [get_ports clk_core]]
set loads {}
foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
  if { ![string match *_sram_root/* [get_full_name $pin]] } { lappend loads $pin }
}
insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name moved_root -net_name moved_root
insert_buffer -net [get_nets moved_root*] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name moved_root_2 -net_name moved_root_2
