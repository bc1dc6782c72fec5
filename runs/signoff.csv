name,figure,value
rfe_tile,bench_block_cycles,17.45
rfe_tile,bench_idle_end_ns,2659
rfe_tile,bench_idle_start_ns,560
rfe_tile,bench_latency_cycles,22
rfe_tile,cell_area_um2,7883.8
rfe_tile,core_area_um2,12860.9
rfe_tile,die_area_um2,13385.2
rfe_tile,excepted_endpoints,292
rfe_tile,exceptions,8
rfe_tile,hold_slack_ns,0.002459
rfe_tile,max_delays_ns,1
rfe_tile,period_ns,1
rfe_tile,power_mw,19.1787
rfe_tile,setup_slack_ns,0.017601
rfe_tile,synth_cells,50176
rfe_tile,timed_endpoints,36110
rfe_tile,wire_length_um,258631
rfe_top,bench_block_cycles,19.42
rfe_top,bench_video_cycles,467
rfe_top,bench_video_end_ns,2380.2
rfe_top,bench_video_ns,466
rfe_top,bench_video_start_ns,1914.2
rfe_top,bench_workload_end_ns,3794.2
rfe_top,bench_workload_start_ns,1914.2
rfe_top,cell_area_um2,9696.57
rfe_top,core_area_um2,175520
rfe_top,die_area_um2,177596
rfe_top,excepted_endpoints,1471
rfe_top,exceptions,13
rfe_top,hold_slack_ns,0.000156
rfe_top,max_delays_ns,1
rfe_top,period_ns,1
rfe_top,power_mw,233.578
rfe_top,setup_slack_ns,0.004801
rfe_top,synth_cells,38502
rfe_top,timed_endpoints,54291
rfe_top,wire_length_um,1.15852e+06
