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
rse,cell_area_um2,5683.6
rse,core_area_um2,21363.1
rse,die_area_um2,22937.7
rse,excepted_endpoints,0
rse,exceptions,2
rse,hold_slack_ns,0.011257
rse,period_ns,1
rse,power_mw,37.1869
rse,setup_slack_ns,0.029655
rse,synth_cells,23969
rse,timed_endpoints,38916
rse,wire_length_um,307746
rse_eco1,bench_cycles,4113
rse_eco1,bench_idle_end_ns,4296
rse_eco1,bench_idle_start_ns,1296
rse_eco1,bench_lone_cycles_per_result,8.156
rse_eco1,bench_macs_per_cycle,7.967
rse_eco1,bench_macs_per_cycle_end_ns,5871.5
rse_eco1,bench_macs_per_cycle_start_ns,1758.5
rse_eco1,bench_two_lane_macs_per_cycle,7.967
rse_eco1,bench_two_lane_macs_per_cycle_end_ns,5881.5
rse_eco1,bench_two_lane_macs_per_cycle_start_ns,1768.5
rse_eco1,cell_area_um2,5690.54
rse_eco1,core_area_um2,21363.1
rse_eco1,die_area_um2,22937.7
rse_eco1,excepted_endpoints,0
rse_eco1,exceptions,2
rse_eco1,hold_slack_ns,0.011258
rse_eco1,period_ns,1
rse_eco1,power_mw,37.1996
rse_eco1,setup_slack_ns,0.03268
rse_eco1,synth_cells,23930
rse_eco1,timed_endpoints,38932
rse_eco1,wire_length_um,308494
