# Moonbow-SLR sign-off of the same layout at the requirements' clocks: clk_core 1.0 ns and clk_fab 2.0 ns. The
# design description is design.json with those periods (make design-1g), so that the bench runs at 1.0 ns.
include = ["signoff/moonbow_slr.limits.toml", "signoff/moonbow_slr_shared.toml", "signoff/outline_strip.toml"]
name = "moonbow_slr-1g"
design = "build/design_1g.json"

[[mode]]
name = "func"
sdc = ["constraints/moonbow_slr_func.sdc"]
vars = { MOONBOW_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/moonbow_slr_shift.sdc"]
