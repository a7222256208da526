# Moonbow-SLR, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock: the chip's 100 MHz test clock drives all four clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_fab clk_smp clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Shift holds scan_mode high, which keeps every internal reset off, and scan_en high, which selects SI and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port against the test clock, like the chip's other 100 MHz interface
set data_inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni {clk_core clk_fab clk_smp clk_ring} } { lappend data_inputs $port }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
