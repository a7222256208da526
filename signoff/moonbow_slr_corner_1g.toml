# Moonbow-SLR in the corner outline, the same layout at the requirements' clocks: clk_core 1.0 ns and clk_fab 2.0 ns,
# with the design description at those periods (make design-1g)
include = ["signoff/moonbow_slr.limits.toml", "signoff/moonbow_slr_shared.toml", "signoff/outline_corner.toml"]
name = "moonbow_slr-corner-1g"
design = "build/design_1g.json"

[[mode]]
name = "func"
sdc = ["constraints/moonbow_slr_func.sdc"]
vars = { MOONBOW_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/moonbow_slr_shift.sdc"]
