name,figure,value
pab,bench_block_interval_cycles,1024
pab,bench_pilot_wait_pclk,8
pab,bench_result_latency_cycles,1135
pab,bench_traffic_end_ns,21764
pab,bench_traffic_start_ns,10494
pab,cell_area_um2,12090.5
pab,core_area_um2,38817.8
pab,die_area_um2,40646.7
pab,excepted_endpoints,400
pab,exceptions,18
pab,hold_slack_ns,0.005143
pab,max_delays_ns,0.8888
pab,period_ns,0.8888
pab,power_mw,124.89
pab,setup_slack_ns,0.035208
pab,synth_cells,78771
pab,timed_endpoints,49728
pab,wire_length_um,562360
pab_eco1,bench_block_interval_cycles,1024
pab_eco1,bench_pilot_wait_pclk,8
pab_eco1,bench_result_latency_cycles,1162
pab_eco1,bench_traffic_end_ns,21788
pab_eco1,bench_traffic_start_ns,10494
pab_eco1,cell_area_um2,11907.8
pab_eco1,core_area_um2,38817.8
pab_eco1,die_area_um2,40646.7
pab_eco1,eco_instances,154
pab_eco1,excepted_endpoints,400
pab_eco1,exceptions,18
pab_eco1,hold_slack_ns,0.004625
pab_eco1,max_delays_ns,0.8888
pab_eco1,period_ns,0.8888
pab_eco1,power_mw,120.319
pab_eco1,setup_slack_ns,0.000478
pab_eco1,synth_cells,79092
pab_eco1,timed_endpoints,49860
pab_eco1,wire_length_um,562382
pab_eco2,bench_block_interval_cycles,1024
pab_eco2,bench_pilot_wait_pclk,8
pab_eco2,bench_result_latency_cycles,1162
pab_eco2,bench_traffic_end_ns,21788
pab_eco2,bench_traffic_start_ns,10494
pab_eco2,cell_area_um2,11936.7
pab_eco2,core_area_um2,38817.8
pab_eco2,die_area_um2,40646.7
pab_eco2,eco_instances,217
pab_eco2,excepted_endpoints,400
pab_eco2,exceptions,18
pab_eco2,hold_slack_ns,0.004608
pab_eco2,max_delays_ns,0.8888
pab_eco2,period_ns,0.8888
pab_eco2,power_mw,120.41
pab_eco2,setup_slack_ns,0.003817
pab_eco2,synth_cells,79486
pab_eco2,timed_endpoints,50000
pab_eco2,wire_length_um,569785
