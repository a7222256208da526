# Moonbow-SLR limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every SRAM counted active in static IR
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0
fakeram7_64x256 = 3.0
fakeram7_128x64 = 3.0
fakeregfile_64x64 = 3.0

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.250]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift: one clock on all four clock ports
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets, functional mode
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# throughput: a 128-hypothesis two-antenna occasion takes 26,112 cycles at 8 lanes, scaled by the lane count
[[goal]]
figure = "occasion_lane_cycles"
value = "bench_occasion_cycles * bench_lanes"
max = 208896

# outline: 4.5:1 core at 52% starting utilization, from the netlist frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 35700
