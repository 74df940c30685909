name,figure,value
npd_tile,bench_marker_latency,137
npd_tile,bench_round_cycles,64
npd_tile,cell_area_um2,3447.94
npd_tile,core_area_um2,5393.43
npd_tile,die_area_um2,5715.36
npd_tile,excepted_endpoints,0
npd_tile,exceptions,4
npd_tile,hold_slack_ns,0.001112
npd_tile,period_ns,0.943
npd_tile,power_mw,2.57593
npd_tile,setup_slack_ns,0.000445
npd_tile,synth_cells,21159
npd_tile,timed_endpoints,12583
npd_tile,wire_length_um,135705
npd_top,bench_marker_latency,137
npd_top,bench_round_cycles,64
npd_top,cell_area_um2,2077.29
npd_top,core_area_um2,31858.9
npd_top,die_area_um2,156582
npd_top,excepted_endpoints,428
npd_top,exceptions,29
npd_top,hold_slack_ns,0.005015
npd_top,max_delays_ns,12.5372
npd_top,period_ns,0.943
npd_top,power_mw,91.165
npd_top,setup_slack_ns,0.004427
npd_top,synth_cells,8512
npd_top,timed_endpoints,15966
npd_top,wire_length_um,535805
