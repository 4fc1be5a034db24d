name,figure,value
lin_tile,bench_blocks_per_cycle,1
lin_tile,bench_tune_latency_cycles,6
lin_tile,bench_workload_end_ns,6487
lin_tile,bench_workload_start_ns,3731.1
lin_tile,cell_area_um2,2741.49
lin_tile,core_area_um2,4356.14
lin_tile,die_area_um2,4670.68
lin_tile,excepted_endpoints,0
lin_tile,exceptions,1
lin_tile,hold_slack_ns,0.007928
lin_tile,period_ns,0.889
lin_tile,power_mw,6.13024
lin_tile,setup_slack_ns,0.011164
lin_tile,synth_cells,23507
lin_tile,timed_endpoints,5698
lin_tile,wire_length_um,70778
lin_tile_1250,bench_blocks_per_cycle,1
lin_tile_1250,bench_tune_latency_cycles,6
lin_tile_1250,bench_workload_end_ns,6211.2
lin_tile_1250,bench_workload_start_ns,3731.2
lin_tile_1250,cell_area_um2,3270.09
lin_tile_1250,core_area_um2,4356.14
lin_tile_1250,die_area_um2,4670.68
lin_tile_1250,excepted_endpoints,0
lin_tile_1250,exceptions,1
lin_tile_1250,hold_slack_ns,0.007598
lin_tile_1250,period_ns,0.8
lin_tile_1250,power_mw,7.74083
lin_tile_1250,setup_slack_ns,0.006407
lin_tile_1250,synth_cells,28398
lin_tile_1250,timed_endpoints,6458
lin_tile_1250,wire_length_um,82156.4
lin_top,bench_blocks_per_cycle,1
lin_top,bench_tune_latency_cycles,6
lin_top,bench_workload_end_ns,6487
lin_top,bench_workload_start_ns,3731.1
lin_top,cell_area_um2,3831.77
lin_top,core_area_um2,131443
lin_top,die_area_um2,133165
lin_top,excepted_endpoints,2728
lin_top,exceptions,18
lin_top,hold_slack_ns,0.004039
lin_top,max_delays_ns,10.889
lin_top,period_ns,0.889
lin_top,power_mw,140.117
lin_top,setup_slack_ns,0.010087
lin_top,synth_cells,17325
lin_top,timed_endpoints,21474
lin_top,wire_length_um,517805
lin_top_1250,bench_blocks_per_cycle,1
lin_top_1250,bench_tune_latency_cycles,6
lin_top_1250,bench_workload_end_ns,6211.2
lin_top_1250,bench_workload_start_ns,3731.2
lin_top_1250,cell_area_um2,4128.62
lin_top_1250,core_area_um2,131443
lin_top_1250,die_area_um2,133165
lin_top_1250,excepted_endpoints,2728
lin_top_1250,exceptions,18
lin_top_1250,hold_slack_ns,0.008041
lin_top_1250,max_delays_ns,10.8
lin_top_1250,period_ns,0.8
lin_top_1250,power_mw,171.409
lin_top_1250,setup_slack_ns,0.010772
lin_top_1250,synth_cells,18433
lin_top_1250,timed_endpoints,22864
lin_top_1250,wire_length_um,522273
lin_top_eco,bench_blocks_per_cycle,1
lin_top_eco,bench_tune_latency_cycles,6
lin_top_eco,bench_workload_end_ns,6487
lin_top_eco,bench_workload_start_ns,3731.1
lin_top_eco,cell_area_um2,3901.11
lin_top_eco,core_area_um2,131443
lin_top_eco,die_area_um2,133165
lin_top_eco,excepted_endpoints,2728
lin_top_eco,exceptions,18
lin_top_eco,hold_slack_ns,0.006159
lin_top_eco,max_delays_ns,10.889
lin_top_eco,period_ns,0.889
lin_top_eco,power_mw,140.339
lin_top_eco,setup_slack_ns,0.015146
lin_top_eco,synth_cells,17322
lin_top_eco,timed_endpoints,21480
lin_top_eco,wire_length_um,539377
