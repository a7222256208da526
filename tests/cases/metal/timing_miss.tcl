# metal_timing: clk_core's setup uncertainty raised to 900 ps, which no path of the layout meets
set_clock_uncertainty -setup 900 [get_clocks -quiet clk_core]
set_clock_uncertainty -setup 9900 [get_clocks -quiet scan_clk]
