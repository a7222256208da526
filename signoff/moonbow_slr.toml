# Moonbow-SLR sign-off configuration
include = "signoff/moonbow_slr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/moonbow_slr.v"
def = "build/flow/results/asap7/moonbow_slr/base/6_final.def"
gds = "build/flow/results/asap7/moonbow_slr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moonbow_slr_func.sdc"]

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
