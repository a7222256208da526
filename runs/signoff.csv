name,figure,value
moonbow_slr,bench_lanes,8
moonbow_slr,bench_occasion_cycles,26112
moonbow_slr,bench_steady_from_ns,30649
moonbow_slr,bench_steady_to_ns,95824
moonbow_slr,cell_area_um2,8036.67
moonbow_slr,core_area_um2,33764.9
moonbow_slr,die_area_um2,35639.4
moonbow_slr,excepted_endpoints,854
moonbow_slr,exceptions,19
moonbow_slr,hold_slack_ns,0.0032
moonbow_slr,max_delays_ns,5.332
moonbow_slr,occasion_lane_cycles,208896
moonbow_slr,period_ns,0.832
moonbow_slr,power_mw,68.3656
moonbow_slr,setup_slack_ns,0.002523
moonbow_slr,synth_cells,45734
moonbow_slr,timed_endpoints,38355
moonbow_slr,wire_length_um,440148
moonbow_slr-1g,bench_lanes,8
moonbow_slr-1g,bench_occasion_cycles,26112
moonbow_slr-1g,bench_steady_from_ns,35123
moonbow_slr-1g,bench_steady_to_ns,113459
moonbow_slr-1g,cell_area_um2,8036.67
moonbow_slr-1g,core_area_um2,33764.9
moonbow_slr-1g,die_area_um2,35639.4
moonbow_slr-1g,excepted_endpoints,854
moonbow_slr-1g,exceptions,19
moonbow_slr-1g,hold_slack_ns,0.0032
moonbow_slr-1g,max_delays_ns,5.5
moonbow_slr-1g,occasion_lane_cycles,208896
moonbow_slr-1g,period_ns,1
moonbow_slr-1g,power_mw,65.1543
moonbow_slr-1g,setup_slack_ns,0.170523
moonbow_slr-1g,synth_cells,45734
moonbow_slr-1g,timed_endpoints,38355
moonbow_slr-1g,wire_length_um,440148
moonbow_slr-corner,bench_lanes,8
moonbow_slr-corner,bench_occasion_cycles,26112
moonbow_slr-corner,bench_steady_from_ns,30649
moonbow_slr-corner,bench_steady_to_ns,95824
moonbow_slr-corner,cell_area_um2,8027.4
moonbow_slr-corner,core_area_um2,34163.2
moonbow_slr-corner,die_area_um2,35580.4
moonbow_slr-corner,excepted_endpoints,836
moonbow_slr-corner,exceptions,19
moonbow_slr-corner,hold_slack_ns,0.003359
moonbow_slr-corner,max_delays_ns,5.332
moonbow_slr-corner,occasion_lane_cycles,208896
moonbow_slr-corner,period_ns,0.832
moonbow_slr-corner,power_mw,68.2664
moonbow_slr-corner,setup_slack_ns,0.008345
moonbow_slr-corner,synth_cells,45734
moonbow_slr-corner,timed_endpoints,38337
moonbow_slr-corner,wire_length_um,414610
moonbow_slr-corner-1g,bench_lanes,8
moonbow_slr-corner-1g,bench_occasion_cycles,26112
moonbow_slr-corner-1g,bench_steady_from_ns,35123
moonbow_slr-corner-1g,bench_steady_to_ns,113459
moonbow_slr-corner-1g,cell_area_um2,8027.4
moonbow_slr-corner-1g,core_area_um2,34163.2
moonbow_slr-corner-1g,die_area_um2,35580.4
moonbow_slr-corner-1g,excepted_endpoints,836
moonbow_slr-corner-1g,exceptions,19
moonbow_slr-corner-1g,hold_slack_ns,0.003359
moonbow_slr-corner-1g,max_delays_ns,5.5
moonbow_slr-corner-1g,occasion_lane_cycles,208896
moonbow_slr-corner-1g,period_ns,1
moonbow_slr-corner-1g,power_mw,65.0693
moonbow_slr-corner-1g,setup_slack_ns,0.176345
moonbow_slr-corner-1g,synth_cells,45734
moonbow_slr-corner-1g,timed_endpoints,38337
moonbow_slr-corner-1g,wire_length_um,414610
