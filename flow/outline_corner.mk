# The corner slot at the south-west corner of the L1 subsystem, 266.76 x 133.38 um: RE input on the west edge, the
# fabric port and the core and fabric clocks on the north edge, the ring in on the south and out on the east

export MOONBOW_FOOTPRINT = $(MOONBOW_ROOT)/flow/footprint_corner.def

# Mean late arrival at the registers (ps) that the chip's tree for this slot is balanced against, at SS and FF:
# release 1.5's figures in the integration notes (run r30)
export MOONBOW_INSERTION_AIMS = clk_core {slow 247.5 fast 153.6} clk_fab {slow 194.7 fast 120.3}

# The clk_core register spread is held to 20 ps at SS (specification, "Skew budget"). Tree buffers that the
# balancing finds early at their smallest size take a delay buffer ahead, as clock gates do: the tree builder left
# leaves of the ring node and the reset synchronizers about 20 ps ahead of the clock's mean.
export MOONBOW_CLOCK_BRANCH_DELAY = 1

# SRAM clock trees: the macro rows lie 90 um apart, so the groups are formed by row, each fed by a trunk of its own
# with a BUFx12f repeater every 100 um (specification, "Corner outline")
export MOONBOW_SRAM_TREE = by_row
# An SRAM's own clock gate within the group span (um) of its SRAM's clock pin stays where the placer put it, since
# the trunks by row that reach the gates run free while the block is idle; one farther out moves beside the pin
export MOONBOW_SRAM_GATE_REACH = 80
export MOONBOW_SRAM_TRUNK_SPACING = 100

# The register spread is judged on the first global route, so the gated and free branches are balanced there too,
# on its wires, before the SRAM clock pins are set again
export MOONBOW_BALANCE_ON_GLOBAL_ROUTE = 1
