# Moonbow-SLR, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The speed grade's periods, 0.832 ns and 1.664 ns. MOONBOW_CORE_PERIOD gives another clk_core period (the
# requirements' own 1000 ps); clk_fab is always twice clk_core's, from the same PLL.
set core_period 832
if {[info exists ::env(MOONBOW_CORE_PERIOD)]} {
  set core_period $::env(MOONBOW_CORE_PERIOD)
}
set fab_period [expr {2 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

create_clock -name clk_smp -period 8138 [get_ports clk_smp]
set_clock_uncertainty -setup 250 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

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
# Sign-off holds the test inputs low in this mode, and scan_in then reaches nothing that is timed. The scan flops keep
# some of their SI checks whatever SE is, so the chain hops are still timed (see the end of this file).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# RE input (clk_smp)
set re_inputs [get_ports {re_valid re_data[*] re_index[*]}]
set re_outputs [get_ports re_ready]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 3300 $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs
set_output_delay {*}$outside -max 3300 $re_outputs
set_output_delay {*}$outside -min 0 $re_outputs

# Fabric ports (clk_fab)
set fab_inputs [get_ports {fab_res_tready fab_ctx_req_valid fab_ctx_req_write fab_ctx_req_peer[*] fab_ctx_req_word[*] fab_ctx_req_data[*] fab_ctx_rsp_ready}]
set fab_outputs [get_ports {fab_res_tvalid fab_res_tdata[*] fab_res_tlast fab_ctx_req_ready fab_ctx_rsp_valid fab_ctx_rsp_data[*]}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 1000 $fab_inputs
set_input_delay {*}$outside -min 0 $fab_inputs
set_output_delay {*}$outside -max 900 $fab_outputs
set_output_delay {*}$outside -min 0 $fab_outputs

# Register ring (clk_ring)
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Resets
foreach {port clock} {rst_core_n clk_core rst_fab_n clk_fab rst_smp_n clk_smp rst_ring_n clk_ring} {
  set_input_delay -clock $clock 0 [get_ports $port]
}

# Scan outputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk_ring 0 $scan_outputs

# A chain's last flop drives scan_out from any clock. The pins are not read in this mode, so we bound them like an asynchronous output.
set_max_delay 4500 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# Crossings
# Each asynchronous signal is sampled by a sync_bits first stage (stage1_q). We bound the delay into it to one clk_core
# period without clock latency, so that bits of one word arrive within a cycle of each other, and hold is not checked
# on paths that have no phase relation. The bound follows clk_core's period: the FIFO's read pointer can step in
# every clk_core cycle, so its Gray code holds only while its bits' skew into clk_smp stays within one period.

# RE FIFO Gray pointers, write into read side and back.
set_max_delay $core_period -ignore_clock_latency -to [get_pins -hierarchical u_re_fifo*stage1_q*/D]
set_false_path -hold -to [get_pins -hierarchical u_re_fifo*stage1_q*/D]

# Ring request and acknowledge lines, both ways; their data stay stable from request to acknowledge.
set_max_delay $core_period -ignore_clock_latency -to [get_pins -hierarchical u_ring_node*stage1_q*/D]
set_false_path -hold -to [get_pins -hierarchical u_ring_node*stage1_q*/D]

# Ring handshake data, held stable from request to acknowledge and taken under the synchronized request. Bounded like
# the request lines, into the other clock only, so that paths inside each clock keep their checks.
set ring_held [get_cells {u_ring_node.config_hold_* u_ring_node.u_queue.*}]
set_max_delay $core_period -ignore_clock_latency -from $ring_held -to [get_clocks clk_core]
set_false_path -hold -from $ring_held -to [get_clocks clk_core]
set status_held [get_cells {u_ring_node.status_hold*}]
set_max_delay $core_period -ignore_clock_latency -from $status_held -to [get_clocks clk_ring]
set_false_path -hold -from $status_held -to [get_clocks clk_ring]

# Reset synchronizer inputs: the reset pins and the busy and closed lines between domains.
set_max_delay $core_period -ignore_clock_latency -to [get_pins -hierarchical u_reset_ctrl*stage1_q*/D]
set_false_path -hold -to [get_pins -hierarchical u_reset_ctrl*stage1_q*/D]

# Reset pins, asynchronous to every clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_smp_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_smp_n rst_ring_n}]

# Test controls in the flow
# The flow times this file with scan_en and scan_mode free, so that chain paths are placed and repaired. Test inputs
# change only between tests, and the flow bounds them like crossings.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
  set_input_delay -clock clk_ring 0 $scan_inputs
  set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs

  # scan_mode also gates the ready and valid outputs. Both sign-off modes hold it constant, so these paths are never
  # timed there.
  set_false_path -from [get_ports scan_mode] -to [all_outputs]
}

# Chain hops between clocks run only in shift, where one clock drives all four ports. Each hop starts at a lockup
# latch, and the scan flops keep some of their SI checks whatever SE is, so the flow and sign-off's functional mode
# both bound the hops like crossings.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay $core_period -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
