# The constraints again, once scan stitching has made the lockup latches
#
# The flow's placement steps read the constraints as the floorplan wrote them, before the latches existed. Without
# their crossing bound a hop into clk_core counts against the nearest edges of the two clocks (16 ps apart at
# 0.832 ns against 10 ns), and placement repair spends itself on it.
read_sdc $::env(MOONBOW_SDC)
