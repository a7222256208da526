# After the first global placement: scan chains by location, then the spare cells, so the stitch never sees them.
# Each script runs in a frame of its own, as the flow runs a hook.
apply { {} { source $::env(MOONBOW_ROOT)/flow/scan_stitch.tcl } }
apply { {} { source $::env(MOONBOW_ROOT)/flow/spare_cells.tcl } }

# The constraints bound the hops from lockup latches like crossings, but were read before the stitch made the latches.
# Without the bound a hop into clk_core counts against the nearest edges of the two clocks (16 ps apart at 0.832 ns
# against 10 ns), and placement repair spends itself on it.
read_sdc $::env(MOONBOW_SDC)
