name,figure,value
pab,bench_block_interval_cycles,1024
pab,bench_pilot_wait_pclk,8
pab,bench_result_latency_cycles,1135
pab,bench_traffic_end_ns,21764
pab,bench_traffic_start_ns,10494
pab,cell_area_um2,11816
pab,core_area_um2,40030.8
pab,die_area_um2,41887.8
pab,excepted_endpoints,400
pab,exceptions,18
pab,hold_slack_ns,-0.05182
pab,max_delays_ns,0.8888
pab,period_ns,0.8888
pab,power_mw,119.128
pab,setup_slack_ns,0.018658
pab,synth_cells,78985
pab,timed_endpoints,49752
pab,wire_length_um,553296
