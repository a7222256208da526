# The strip between the demodulator and the L1 subsystem, 392.85 x 90.72 um: outline, rows and pins of release
# 1.3's footprint, macro rows on the long edges

export MOONBOW_FOOTPRINT = $(MOONBOW_ROOT)/flow/footprint.def

# Mean late arrival at the registers (ps) that the chip balances its tree against, at SS and FF: release 1.1's
# figures in the integration notes ("Clocks")
export MOONBOW_INSERTION_AIMS = clk_core {slow 254.9 fast 155.0} clk_fab {slow 271.9 fast 170.0}

# The clk_core register spread is held to 20 ps at SS, as in the corner: tree buffers that the balancing finds early
# at their smallest size take a delay buffer ahead, as clock gates do (specification, "Skew budget")
export MOONBOW_CLOCK_BRANCH_DELAY = 1

# SRAM clock trees: groups along x from one spine (both macro rows lie within 45 um of mid-height)
export MOONBOW_SRAM_TREE = along_x
# Every SRAM's own clock gate stands beside the SRAM's clock pin (cts.tcl), where its driver lies along the spine
export MOONBOW_SRAM_GATE_REACH = 0

# The register spread is judged on the first global route, so the gated and free branches are balanced there too
export MOONBOW_BALANCE_ON_GLOBAL_ROUTE = 1
