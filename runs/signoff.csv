name,figure,value
npd_tile,bench_marker_latency,137
npd_tile,bench_round_cycles,64
npd_tile,cell_area_um2,3432.2
npd_tile,core_area_um2,5393.43
npd_tile,die_area_um2,5715.36
npd_tile,excepted_endpoints,0
npd_tile,exceptions,4
npd_tile,hold_slack_ns,0.006837
npd_tile,period_ns,0.943
npd_tile,power_mw,2.58772
npd_tile,setup_slack_ns,0.000277
npd_tile,synth_cells,21159
npd_tile,timed_endpoints,12583
npd_tile,wire_length_um,133908
