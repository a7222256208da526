# Moonbow-SLR sign-off settings that every outline and clock set shares: macros, scan, allowed structures, crossings,
# the activity bench and coverage
patience = 4

# clk_fab comes from the same PLL as clk_core, edge-aligned 1:2
related_clocks = [["clk_core", "clk_fab"]]

# macros, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; functional mode holds scan_en and scan_mode low"

# Allowed structures
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another; transparent only in shift"

[[allow]]
what = "constant_output"
names = ["fab_res_tlast"]
reason = "every record is one AXI4-Stream beat, so tlast is 1 with every beat"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_smp_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin enters only a two-stage synchronizer in its own clock; assertion and release are both synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_re_fifo.read_gray_q", "u_re_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.u_core.busy", "u_reset_ctrl.u_ring.busy", "u_reset_ctrl.u_smp.busy", "u_reset_ctrl.core_closed_ring_q", "u_reset_ctrl.core_closed_smp_q", "u_reset_ctrl.ring_closed_q", "u_reset_ctrl.smp_closed_q"]
reason = "reset isolation handshake: single-bit busy and closed levels, each held until the other side answers (core and fab are related and timed)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_tx.req", "u_ring_node.u_config_rx.ack", "u_ring_node.u_desc_tx.req", "u_ring_node.u_desc_rx.ack", "u_ring_node.u_status_tx.req", "u_ring_node.u_status_rx.ack"]
reason = "four-phase request and acknowledge levels of the ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold_*", "u_ring_node.u_queue.*", "u_ring_node.status_hold"]
reason = "handshake data, held stable from request to acknowledge and taken only under the synchronized request"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain's last flop drives scan_out from its own clock; the pins carry data only in shift, where one clock drives every register"

# Clock-gate and SRAM-enable activity: the design's bench with monitors bound into the clock_gate and SRAM wrappers,
# which the design's own bench may not reach; it counts for coverage and mutants
[[extra_bench]]
top = "moonbow_slr_tb"
files = ["models/fakeram_256x64.sv", "models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", "models/fakeram7_128x64.sv", "models/fakeregfile_64x64.sv", "models/ICGx1_ASAP7_75t_L.sv", "tb/moonbow_model_pkg.sv", "tb/moonbow_activity_pkg.sv", "tb/moonbow_slr_tb.sv", "tb/moonbow_activity_monitors.sv"]
plusargs = ["+test=workload +activity", "+test=reset_core +activity", "+test=reset_fab +activity", "+test=reset_smp +activity", "+test=reset_ring +activity", "+test=backpressure +activity", "+test=hyps +activity", "+test=pairing +activity", "+test=context +activity", "+test=registers +activity", "+test=random +seed=1 +activity", "+test=random +seed=2 +activity", "+test=idle +activity"]

# First-path threshold bench: occasions whose first path lies one above the threshold or on it, at taps below and
# above 31, checked record by record against the reference model; it counts for coverage and mutants
[[extra_bench]]
top = "moonbow_first_path_tb"
files = ["models/fakeram_256x64.sv", "models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", "models/fakeram7_128x64.sv", "models/fakeregfile_64x64.sv", "models/ICGx1_ASAP7_75t_L.sv", "tb/moonbow_model_pkg.sv", "tb/moonbow_first_path_tb.sv"]
plusargs = ["+test=threshold", "+test=late_tap"]

# Sidelobe and antenna-track bench: paths between taps whose first sidelobe lies above the threshold, and a peer
# whose stronger antenna alternates, each held to the reference model and to the channel's own delay and phase
[[extra_bench]]
top = "moonbow_track_tb"
files = ["models/fakeram_256x64.sv", "models/fakeram7_256x32.sv", "models/fakeram7_64x256.sv", "models/fakeram7_128x64.sv", "models/fakeregfile_64x64.sv", "models/ICGx1_ASAP7_75t_L.sv", "tb/moonbow_model_pkg.sv", "tb/moonbow_track_tb.sv"]
plusargs = ["+test=sidelobe", "+test=sidelobe_noise", "+test=track", "+test=track_apart", "+test=track_antenna1"]

# Coverage
[[coverage.exclude]]
module = "first_path"
text = ["numerator_zero_q ? 8'd0 : 8'd128"]
reason = "a zero numerator never comes with a clamped fraction: that needs W(h0-1) = W(h0+1) >= W(h0) > T, and h0-1 would then pass the quarter test against h0 and h0+1 and be the first path itself"

[[coverage.exclude]]
module = "kalman_unwrap"
text = ["if (ctx_data_valid) begin"]
reason = "the context read is granted in READ and its data is valid in the next cycle, which is always DATA (assertion context_after_read), so DATA never waits"
