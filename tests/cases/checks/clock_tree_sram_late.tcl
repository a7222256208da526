# clock-tree -- one estimate SRAM clocked about 100 ps late by eight buffers ahead of its clock pin
# layout: routed
# expect: FAIL clk_core skew, SRAM
set pin [get_pins {u_est_buffer.g_bank[0].g_part[0].u_ram.u_macro/clk}]
for { set index 0 } { $index < 8 } { incr index } {
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name late_clock -net_name late_clock
}
