name,figure,value
tle_part,bench_cycles,10005
tle_part,bench_latency_max_cycles,20
tle_part,bench_latency_min_cycles,20
tle_part,bench_repeat_per_cycle,2
tle_part,bench_uniform_per_cycle,7.2
tle_part,bench_window_end_ns,9320
tle_part,bench_window_start_ns,6491
tle_part,cell_area_um2,3880.16
tle_part,core_area_um2,13554.5
tle_part,die_area_um2,14062.1
tle_part,excepted_endpoints,10436
tle_part,exceptions,9
tle_part,hold_slack_ns,0.010877
tle_part,max_delays_ns,15.943
tle_part,period_ns,0.943
tle_part,power_mw,50.1504
tle_part,setup_slack_ns,0.103363
tle_part,synth_cells,17805
tle_part,timed_endpoints,23932
tle_part,wire_length_um,188849
tle_top,bench_cycles,10005
tle_top,bench_latency_max_cycles,20
tle_top,bench_latency_min_cycles,20
tle_top,bench_repeat_per_cycle,2
tle_top,bench_uniform_per_cycle,7.2
tle_top,bench_window_end_ns,9320
tle_top,bench_window_start_ns,6491
tle_top,cell_area_um2,3715.96
tle_top,core_area_um2,11527.1
tle_top,die_area_um2,70495.2
tle_top,excepted_endpoints,852
tle_top,exceptions,9
tle_top,hold_slack_ns,0.012081
tle_top,max_delays_ns,15.943
tle_top,period_ns,0.943
tle_top,power_mw,325.747
tle_top,setup_slack_ns,0.047749
tle_top,synth_cells,17864
tle_top,timed_endpoints,27316
tle_top,wire_length_um,389831
