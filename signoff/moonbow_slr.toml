# Moonbow-SLR sign-off at the speed grade's clocks: clk_core 0.832 ns and clk_fab 1.664 ns
include = ["signoff/moonbow_slr.limits.toml", "signoff/moonbow_slr_shared.toml", "signoff/outline_strip.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/moonbow_slr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moonbow_slr_shift.sdc"]

# The grade: report.json shows the clk_core period that was signed off
[[goal]]
figure = "period_ns"
max = 0.832
