# Idle power of a layout: sign-off's power check on the bench's idle run, the same for release 1.3's layout and this
# tree's (make idle-power). The design description names the RTL of the layout and a bench that has the run, and
# the clocks at which it runs; the functional SDC takes clk_core's period from core_period (ps), so that sign-off
# times the layout at the clocks of the run.
include = "signoff/moonbow_slr.limits.toml"
name = "moonbow_slr-idle"
design = "$design"
patience = 4

related_clocks = [["clk_core", "clk_fab"]]

[vars]
design = "design.json"
layout = "build/flow/results/asap7/moonbow_slr/eco/6_final"
synth = "build/flow/synth/moonbow_slr.v"
core_period = "832"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/moonbow_slr_func.sdc"]
vars = { MOONBOW_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/moonbow_slr_shift.sdc"]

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

# At least 10 us with every clock running and the block idle after reset and configuration
[power]
workload = "+test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
