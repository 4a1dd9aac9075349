name,figure,value
txc_tile,bench_cycles,13614
txc_tile,bench_idle_end_ns,13710.5
txc_tile,bench_idle_start_ns,3710.5
txc_tile,bench_latency_cycles,17
txc_tile,bench_pixels_per_cycle,8
txc_tile,bench_turnaround_cycles,1366
txc_tile,bench_workload_end_ns,7859.5
txc_tile,bench_workload_start_ns,6400.5
txc_tile,cell_area_um2,2914.4
txc_tile,core_area_um2,4810.09
txc_tile,die_area_um2,5120.47
txc_tile,excepted_endpoints,0
txc_tile,exceptions,2
txc_tile,hold_slack_ns,0.008053
txc_tile,period_ns,1
txc_tile,power_mw,9.60166
txc_tile,setup_slack_ns,0.049722
txc_tile,synth_cells,17245
txc_tile,timed_endpoints,15975
txc_tile,wire_length_um,79888.2
txc_tile_1100,bench_cycles,13614
txc_tile_1100,bench_idle_end_ns,12476.6
txc_tile_1100,bench_idle_start_ns,3376.56
txc_tile_1100,bench_latency_cycles,17
txc_tile_1100,bench_pixels_per_cycle,8
txc_tile_1100,bench_turnaround_cycles,1366
txc_tile_1100,bench_workload_end_ns,7152.14
txc_tile_1100,bench_workload_start_ns,5824.46
txc_tile_1100,cell_area_um2,2926.72
txc_tile_1100,core_area_um2,4810.09
txc_tile_1100,die_area_um2,5120.47
txc_tile_1100,excepted_endpoints,0
txc_tile_1100,exceptions,2
txc_tile_1100,hold_slack_ns,0.006307
txc_tile_1100,period_ns,0.909
txc_tile_1100,power_mw,10.6078
txc_tile_1100,setup_slack_ns,0.045745
txc_tile_1100,synth_cells,17328
txc_tile_1100,timed_endpoints,15975
txc_tile_1100,wire_length_um,79340.4
txc_tile_1100_spares,bench_cycles,13614
txc_tile_1100_spares,bench_idle_end_ns,12476.6
txc_tile_1100_spares,bench_idle_start_ns,3376.56
txc_tile_1100_spares,bench_latency_cycles,17
txc_tile_1100_spares,bench_pixels_per_cycle,8
txc_tile_1100_spares,bench_turnaround_cycles,1366
txc_tile_1100_spares,bench_workload_end_ns,7152.14
txc_tile_1100_spares,bench_workload_start_ns,5824.46
txc_tile_1100_spares,cell_area_um2,2994.45
txc_tile_1100_spares,core_area_um2,4810.09
txc_tile_1100_spares,die_area_um2,5120.47
txc_tile_1100_spares,excepted_endpoints,0
txc_tile_1100_spares,exceptions,2
txc_tile_1100_spares,hold_slack_ns,0.004401
txc_tile_1100_spares,period_ns,0.909
txc_tile_1100_spares,power_mw,10.7457
txc_tile_1100_spares,setup_slack_ns,0.039774
txc_tile_1100_spares,synth_cells,17328
txc_tile_1100_spares,timed_endpoints,16079
txc_tile_1100_spares,wire_length_um,80108.9
txc_tile_121,bench_cycles,13614
txc_tile_121,bench_idle_end_ns,12476.6
txc_tile_121,bench_idle_start_ns,3376.56
txc_tile_121,bench_latency_cycles,17
txc_tile_121,bench_pixels_per_cycle,8
txc_tile_121,bench_turnaround_cycles,1366
txc_tile_121,bench_workload_end_ns,7152.14
txc_tile_121,bench_workload_start_ns,5824.46
txc_tile_121,cell_area_um2,3030.7
txc_tile_121,core_area_um2,4810.09
txc_tile_121,die_area_um2,5120.47
txc_tile_121,excepted_endpoints,0
txc_tile_121,exceptions,2
txc_tile_121,hold_slack_ns,0.004585
txc_tile_121,period_ns,0.909
txc_tile_121,power_mw,6.44308
txc_tile_121,setup_slack_ns,0.042972
txc_tile_121,synth_cells,17332
txc_tile_121,timed_endpoints,16029
txc_tile_121,wire_length_um,85939.9
txc_tile_131,bench_cycles,13614
txc_tile_131,bench_idle_end_ns,12476.6
txc_tile_131,bench_idle_start_ns,3376.56
txc_tile_131,bench_latency_cycles,17
txc_tile_131,bench_pixels_per_cycle,8
txc_tile_131,bench_turnaround_cycles,1366
txc_tile_131,bench_workload_end_ns,7152.14
txc_tile_131,bench_workload_start_ns,5824.46
txc_tile_131,cell_area_um2,3090.67
txc_tile_131,core_area_um2,4810.09
txc_tile_131,die_area_um2,5120.47
txc_tile_131,excepted_endpoints,0
txc_tile_131,exceptions,2
txc_tile_131,hold_slack_ns,0.004637
txc_tile_131,period_ns,0.909
txc_tile_131,power_mw,6.47694
txc_tile_131,setup_slack_ns,0.039806
txc_tile_131,synth_cells,17332
txc_tile_131,timed_endpoints,16129
txc_tile_131,wire_length_um,86476.2
txc_top,bench_cycles,13614
txc_top,bench_idle_end_ns,13710.5
txc_top,bench_idle_start_ns,3710.5
txc_top,bench_latency_cycles,17
txc_top,bench_pixels_per_cycle,8
txc_top,bench_turnaround_cycles,1366
txc_top,cell_area_um2,2244.98
txc_top,core_area_um2,78550
txc_top,die_area_um2,79840.1
txc_top,excepted_endpoints,0
txc_top,exceptions,2
txc_top,hold_slack_ns,0.010224
txc_top,period_ns,1
txc_top,power_mw,159.375
txc_top,setup_slack_ns,0.075066
txc_top,synth_cells,8490
txc_top,timed_endpoints,11392
txc_top,wire_length_um,361995
txc_top-eco,bench_cycles,13614
txc_top-eco,bench_idle_end_ns,13710.5
txc_top-eco,bench_idle_start_ns,3710.5
txc_top-eco,bench_latency_cycles,17
txc_top-eco,bench_pixels_per_cycle,8
txc_top-eco,bench_turnaround_cycles,1366
txc_top-eco,cell_area_um2,2255.79
txc_top-eco,core_area_um2,78550
txc_top-eco,die_area_um2,79840.1
txc_top-eco,excepted_endpoints,0
txc_top-eco,exceptions,2
txc_top-eco,hold_slack_ns,0.00751
txc_top-eco,period_ns,1
txc_top-eco,power_mw,122.337
txc_top-eco,setup_slack_ns,0.075065
txc_top-eco,synth_cells,8500
txc_top-eco,timed_endpoints,11438
txc_top-eco,wire_length_um,362305
txc_top_1100,bench_cycles,13614
txc_top_1100,bench_idle_end_ns,12476.6
txc_top_1100,bench_idle_start_ns,3376.56
txc_top_1100,bench_latency_cycles,17
txc_top_1100,bench_pixels_per_cycle,8
txc_top_1100,bench_turnaround_cycles,1366
txc_top_1100,cell_area_um2,2301.45
txc_top_1100,core_area_um2,78550
txc_top_1100,die_area_um2,79840.1
txc_top_1100,excepted_endpoints,0
txc_top_1100,exceptions,2
txc_top_1100,hold_slack_ns,0.011516
txc_top_1100,period_ns,0.909
txc_top_1100,power_mw,130.257
txc_top_1100,setup_slack_ns,0.045298
txc_top_1100,synth_cells,8573
txc_top_1100,timed_endpoints,11438
txc_top_1100,wire_length_um,365575
txc_top_1100_metal,bench_cycles,13614
txc_top_1100_metal,bench_idle_end_ns,12476.6
txc_top_1100_metal,bench_idle_start_ns,3376.56
txc_top_1100_metal,bench_latency_cycles,17
txc_top_1100_metal,bench_pixels_per_cycle,8
txc_top_1100_metal,bench_turnaround_cycles,1366
txc_top_1100_metal,cell_area_um2,2369.06
txc_top_1100_metal,core_area_um2,78550
txc_top_1100_metal,die_area_um2,79840.1
txc_top_1100_metal,excepted_endpoints,0
txc_top_1100_metal,exceptions,2
txc_top_1100_metal,hold_slack_ns,0.004232
txc_top_1100_metal,period_ns,0.909
txc_top_1100_metal,power_mw,131.363
txc_top_1100_metal,setup_slack_ns,0.031642
txc_top_1100_metal,synth_cells,8633
txc_top_1100_metal,timed_endpoints,11538
txc_top_1100_metal,wire_length_um,373131
txc_top_1100_spares,bench_cycles,13614
txc_top_1100_spares,bench_idle_end_ns,12476.6
txc_top_1100_spares,bench_idle_start_ns,3376.56
txc_top_1100_spares,bench_latency_cycles,17
txc_top_1100_spares,bench_pixels_per_cycle,8
txc_top_1100_spares,bench_turnaround_cycles,1366
txc_top_1100_spares,cell_area_um2,2369.06
txc_top_1100_spares,core_area_um2,78550
txc_top_1100_spares,die_area_um2,79840.1
txc_top_1100_spares,excepted_endpoints,0
txc_top_1100_spares,exceptions,2
txc_top_1100_spares,hold_slack_ns,0.004182
txc_top_1100_spares,period_ns,0.909
txc_top_1100_spares,power_mw,131.361
txc_top_1100_spares,setup_slack_ns,0.031615
txc_top_1100_spares,synth_cells,8563
txc_top_1100_spares,timed_endpoints,11534
txc_top_1100_spares,wire_length_um,372588
txc_top_111,bench_cycles,13614
txc_top_111,bench_idle_end_ns,13710.5
txc_top_111,bench_idle_start_ns,3710.5
txc_top_111,bench_latency_cycles,17
txc_top_111,bench_pixels_per_cycle,8
txc_top_111,bench_turnaround_cycles,1366
txc_top_111,bench_workload_end_ns,7859.5
txc_top_111,bench_workload_start_ns,6400.5
txc_top_111,cell_area_um2,2255.96
txc_top_111,core_area_um2,78550
txc_top_111,die_area_um2,79840.1
txc_top_111,excepted_endpoints,0
txc_top_111,exceptions,2
txc_top_111,hold_slack_ns,0.00751
txc_top_111,period_ns,1
txc_top_111,power_mw,171.389
txc_top_111,setup_slack_ns,0.075065
txc_top_111,synth_cells,8516
txc_top_111,timed_endpoints,11464
txc_top_111,wire_length_um,362316
txc_top_121,bench_cycles,13614
txc_top_121,bench_idle_end_ns,12476.6
txc_top_121,bench_idle_start_ns,3376.56
txc_top_121,bench_latency_cycles,17
txc_top_121,bench_pixels_per_cycle,8
txc_top_121,bench_turnaround_cycles,1366
txc_top_121,bench_workload_end_ns,7152.14
txc_top_121,bench_workload_start_ns,5824.46
txc_top_121,cell_area_um2,2360.76
txc_top_121,core_area_um2,78550
txc_top_121,die_area_um2,79840.1
txc_top_121,excepted_endpoints,0
txc_top_121,exceptions,2
txc_top_121,hold_slack_ns,0.012918
txc_top_121,period_ns,0.909
txc_top_121,power_mw,136.725
txc_top_121,setup_slack_ns,0.024175
txc_top_121,synth_cells,8815
txc_top_121,timed_endpoints,11688
txc_top_121,wire_length_um,363626
txc_top_131,bench_cycles,13614
txc_top_131,bench_idle_end_ns,12476.6
txc_top_131,bench_idle_start_ns,3376.56
txc_top_131,bench_latency_cycles,17
txc_top_131,bench_pixels_per_cycle,8
txc_top_131,bench_turnaround_cycles,1366
txc_top_131,bench_workload_end_ns,7152.14
txc_top_131,bench_workload_start_ns,5824.46
txc_top_131,cell_area_um2,2326.17
txc_top_131,core_area_um2,78550
txc_top_131,die_area_um2,79840.1
txc_top_131,excepted_endpoints,0
txc_top_131,exceptions,2
txc_top_131,hold_slack_ns,0.008031
txc_top_131,period_ns,0.909
txc_top_131,power_mw,136.944
txc_top_131,setup_slack_ns,0.01417
txc_top_131,synth_cells,8845
txc_top_131,timed_endpoints,11792
txc_top_131,wire_length_um,369861
