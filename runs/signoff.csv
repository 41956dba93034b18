name,figure,value
tle_part,bench_cycles,10005
tle_part,bench_latency_max_cycles,20
tle_part,bench_latency_min_cycles,20
tle_part,bench_repeat_per_cycle,2
tle_part,bench_uniform_per_cycle,7.2
tle_part,bench_window_end_ns,9320
tle_part,bench_window_start_ns,6491
tle_part,cell_area_um2,3904.51
tle_part,core_area_um2,13554.5
tle_part,die_area_um2,14062.1
tle_part,excepted_endpoints,10468
tle_part,exceptions,9
tle_part,hold_slack_ns,0.013248
tle_part,max_delays_ns,15.943
tle_part,period_ns,0.943
tle_part,power_mw,47.9962
tle_part,setup_slack_ns,0.125549
tle_part,synth_cells,17847
tle_part,timed_endpoints,23948
tle_part,wire_length_um,194062
tle_part_1200,bench_cycles,11494
tle_part_1200,bench_latency_max_cycles,20
tle_part_1200,bench_latency_min_cycles,20
tle_part_1200,bench_repeat_per_cycle,2
tle_part_1200,bench_uniform_per_cycle,7.25
tle_part_1200,bench_window_end_ns,9467
tle_part_1200,bench_window_start_ns,6968
tle_part_1200,cell_area_um2,3904.51
tle_part_1200,core_area_um2,13554.5
tle_part_1200,die_area_um2,14062.1
tle_part_1200,excepted_endpoints,10468
tle_part_1200,exceptions,9
tle_part_1200,hold_slack_ns,0.013248
tle_part_1200,max_delays_ns,15.833
tle_part_1200,period_ns,0.833
tle_part_1200,power_mw,53.9556
tle_part_1200,setup_slack_ns,0.015549
tle_part_1200,synth_cells,17847
tle_part_1200,timed_endpoints,23948
tle_part_1200,wire_length_um,194062
tle_top,bench_cycles,10005
tle_top,bench_latency_max_cycles,20
tle_top,bench_latency_min_cycles,20
tle_top,bench_repeat_per_cycle,2
tle_top,bench_uniform_per_cycle,7.2
tle_top,bench_window_end_ns,9320
tle_top,bench_window_start_ns,6491
tle_top,cell_area_um2,3636.03
tle_top,core_area_um2,11527.1
tle_top,die_area_um2,70495.2
tle_top,excepted_endpoints,852
tle_top,exceptions,9
tle_top,hold_slack_ns,0.010906
tle_top,max_delays_ns,15.943
tle_top,period_ns,0.943
tle_top,power_mw,310.92
tle_top,setup_slack_ns,0.110974
tle_top,synth_cells,17928
tle_top,timed_endpoints,27376
tle_top,wire_length_um,383522
tle_top_1200,bench_cycles,11494
tle_top_1200,bench_latency_max_cycles,20
tle_top_1200,bench_latency_min_cycles,20
tle_top_1200,bench_repeat_per_cycle,2
tle_top_1200,bench_uniform_per_cycle,7.25
tle_top_1200,bench_window_end_ns,9467
tle_top_1200,bench_window_start_ns,6968
tle_top_1200,cell_area_um2,3636.03
tle_top_1200,core_area_um2,11527.1
tle_top_1200,die_area_um2,70495.2
tle_top_1200,excepted_endpoints,852
tle_top_1200,exceptions,9
tle_top_1200,hold_slack_ns,0.010906
tle_top_1200,max_delays_ns,15.833
tle_top_1200,period_ns,0.833
tle_top_1200,power_mw,349.816
tle_top_1200,setup_slack_ns,0.039392
tle_top_1200,synth_cells,17928
tle_top_1200,timed_endpoints,27376
tle_top_1200,wire_length_um,383522
