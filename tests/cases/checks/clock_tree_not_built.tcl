# clock-tree -- the placed design, whose clocks are still ideal
# layout: placed
# expect: FAIL clk_core tree +not built
