name,figure,value
rse,bench_cycles,4113
rse,bench_idle_end_ns,3582.9
rse,bench_idle_start_ns,1080.9
rse,bench_lone_cycles_per_result,8.156
rse,bench_macs_per_cycle,7.967
rse,bench_macs_per_cycle_end_ns,4896.8
rse,bench_macs_per_cycle_start_ns,1466.6
rse,bench_two_lane_macs_per_cycle,7.967
rse,bench_two_lane_macs_per_cycle_end_ns,4905.2
rse,bench_two_lane_macs_per_cycle_start_ns,1474.9
rse,cell_area_um2,5682.34
rse,core_area_um2,21363.1
rse,die_area_um2,22937.7
rse,excepted_endpoints,0
rse,exceptions,1
rse,hold_slack_ns,0.007409
rse,period_ns,0.833
rse,power_mw,42.2476
rse,setup_slack_ns,0.00351
rse,synth_cells,24064
rse,timed_endpoints,48385
rse,wire_length_um,316205
rse_eco2,bench_cycles,4113
rse_eco2,bench_idle_end_ns,3582.9
rse_eco2,bench_idle_start_ns,1080.9
rse_eco2,bench_lone_cycles_per_result,8.156
rse_eco2,bench_macs_per_cycle,7.967
rse_eco2,bench_macs_per_cycle_end_ns,4896.8
rse_eco2,bench_macs_per_cycle_start_ns,1466.6
rse_eco2,bench_two_lane_macs_per_cycle,7.967
rse_eco2,bench_two_lane_macs_per_cycle_end_ns,4905.2
rse_eco2,bench_two_lane_macs_per_cycle_start_ns,1474.9
rse_eco2,cell_area_um2,5682.34
rse_eco2,core_area_um2,21363.1
rse_eco2,die_area_um2,22937.7
rse_eco2,excepted_endpoints,0
rse_eco2,exceptions,1
rse_eco2,hold_slack_ns,0.007423
rse_eco2,period_ns,0.833
rse_eco2,power_mw,42.4067
rse_eco2,setup_slack_ns,0.002383
rse_eco2,synth_cells,23991
rse_eco2,timed_endpoints,48395
rse_eco2,wire_length_um,318080
rse_rf,bench_cycles,4113
rse_rf,bench_idle_end_ns,3582.9
rse_rf,bench_idle_start_ns,1080.9
rse_rf,bench_lone_cycles_per_result,8.156
rse_rf,bench_macs_per_cycle,7.967
rse_rf,bench_macs_per_cycle_end_ns,4896.8
rse_rf,bench_macs_per_cycle_start_ns,1466.6
rse_rf,bench_two_lane_macs_per_cycle,7.967
rse_rf,bench_two_lane_macs_per_cycle_end_ns,4905.2
rse_rf,bench_two_lane_macs_per_cycle_start_ns,1474.9
rse_rf,cell_area_um2,3183.19
rse_rf,core_area_um2,18381.7
rse_rf,die_area_um2,19844.4
rse_rf,excepted_endpoints,0
rse_rf,exceptions,1
rse_rf,hold_slack_ns,0.008629
rse_rf,period_ns,0.833
rse_rf,power_mw,47.0141
rse_rf,setup_slack_ns,0.012789
rse_rf,synth_cells,15646
rse_rf,timed_endpoints,23763
rse_rf,wire_length_um,143513
