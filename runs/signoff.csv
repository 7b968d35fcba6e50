name,figure,value
rosella_dls,bench_cycles,80989
rosella_dls,bench_full_end_ns,68307.7
rosella_dls,bench_full_start_ns,13140.7
rosella_dls,bench_idle_end_ns,30388.2
rosella_dls,bench_idle_start_ns,27440.4
rosella_dls,bench_latency_cycles,17
rosella_dls,bench_partial_end_ns,40731.3
rosella_dls,bench_partial_start_ns,13140.7
rosella_dls,bench_pixels_per_cycle,2
rosella_dls,cell_area_um2,6034.44
rosella_dls,core_area_um2,19151.6
rosella_dls,die_area_um2,19759.1
rosella_dls,excepted_endpoints,200
rosella_dls,exceptions,13
rosella_dls,hold_slack_ns,0.00603
rosella_dls,max_delays_ns,0.75
rosella_dls,period_ns,0.8417
rosella_dls,power_mw,26.5504
rosella_dls,setup_slack_ns,0.101764
rosella_dls,synth_cells,38786
rosella_dls,timed_endpoints,37777
rosella_dls,wire_length_um,195324
rosella_dls_1300,bench_cycles,80989
rosella_dls_1300,bench_full_end_ns,62484.3
rosella_dls_1300,bench_full_start_ns,12034.7
rosella_dls_1300,bench_idle_end_ns,27807.4
rosella_dls_1300,bench_idle_start_ns,25111.6
rosella_dls_1300,bench_latency_cycles,17
rosella_dls_1300,bench_partial_end_ns,37266.1
rosella_dls_1300,bench_partial_start_ns,12034.7
rosella_dls_1300,bench_pixels_per_cycle,2
rosella_dls_1300,cell_area_um2,6034.44
rosella_dls_1300,core_area_um2,19151.6
rosella_dls_1300,die_area_um2,19759.1
rosella_dls_1300,excepted_endpoints,200
rosella_dls_1300,exceptions,13
rosella_dls_1300,hold_slack_ns,0.00603
rosella_dls_1300,max_delays_ns,0.75
rosella_dls_1300,period_ns,0.7692
rosella_dls_1300,power_mw,29.0107
rosella_dls_1300,setup_slack_ns,0.029264
rosella_dls_1300,synth_cells,38786
rosella_dls_1300,timed_endpoints,37777
rosella_dls_1300,wire_length_um,195324
rosella_dls_eco1,bench_cycles,80989
rosella_dls_eco1,bench_full_end_ns,68307.7
rosella_dls_eco1,bench_full_start_ns,13140.7
rosella_dls_eco1,bench_idle_end_ns,30388.2
rosella_dls_eco1,bench_idle_start_ns,27440.4
rosella_dls_eco1,bench_latency_cycles,17
rosella_dls_eco1,bench_partial_end_ns,40731.3
rosella_dls_eco1,bench_partial_start_ns,13140.7
rosella_dls_eco1,bench_pixels_per_cycle,2
rosella_dls_eco1,cell_area_um2,6007.21
rosella_dls_eco1,core_area_um2,19151.6
rosella_dls_eco1,die_area_um2,19759.1
rosella_dls_eco1,excepted_endpoints,200
rosella_dls_eco1,exceptions,13
rosella_dls_eco1,hold_slack_ns,0.005405
rosella_dls_eco1,max_delays_ns,0.8
rosella_dls_eco1,period_ns,0.8417
rosella_dls_eco1,power_mw,26.3553
rosella_dls_eco1,setup_slack_ns,0.037974
rosella_dls_eco1,synth_cells,38629
rosella_dls_eco1,timed_endpoints,37744
rosella_dls_eco1,wire_length_um,194694
