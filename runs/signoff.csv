name,figure,value
moonbow_slr,bench_lanes,8
moonbow_slr,bench_occasion_cycles,26112
moonbow_slr,bench_steady_from_ns,35107
moonbow_slr,bench_steady_to_ns,113443
moonbow_slr,cell_area_um2,7262.78
moonbow_slr,core_area_um2,33764.9
moonbow_slr,die_area_um2,35639.4
moonbow_slr,excepted_endpoints,168
moonbow_slr,exceptions,15
moonbow_slr,hold_slack_ns,0.004568
moonbow_slr,max_delays_ns,5.5
moonbow_slr,occasion_lane_cycles,208896
moonbow_slr,period_ns,1
moonbow_slr,power_mw,99.182
moonbow_slr,setup_slack_ns,0.028298
moonbow_slr,synth_cells,40791
moonbow_slr,timed_endpoints,34179
moonbow_slr,wire_length_um,378874
