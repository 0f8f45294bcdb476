name,figure,value
rse,bench_cycles,4113
rse,bench_idle_end_ns,4296
rse,bench_idle_start_ns,1296
rse,bench_lone_cycles_per_result,8.156
rse,bench_macs_per_cycle,7.967
rse,bench_macs_per_cycle_end_ns,5871.5
rse,bench_macs_per_cycle_start_ns,1758.5
rse,bench_two_lane_macs_per_cycle,7.967
rse,bench_two_lane_macs_per_cycle_end_ns,5881.5
rse,bench_two_lane_macs_per_cycle_start_ns,1768.5
rse,cell_area_um2,5406.75
rse,core_area_um2,21363.1
rse,die_area_um2,22937.7
rse,excepted_endpoints,0
rse,exceptions,2
rse,hold_slack_ns,0.003273
rse,period_ns,1
rse,power_mw,37.0638
rse,setup_slack_ns,0.012341
rse,synth_cells,23964
rse,timed_endpoints,38932
rse,wire_length_um,301991
