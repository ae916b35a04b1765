name,figure,value
dtu_slice,bench_samples_per_clock,32
dtu_slice,cell_area_um2,2951.72
dtu_slice,core_area_um2,7089.85
dtu_slice,die_area_um2,7322.19
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,1
dtu_slice,hold_slack_ns,0.001829
dtu_slice,period_ns,1
dtu_slice,power_mw,38.1238
dtu_slice,setup_slack_ns,0.006622
dtu_slice,synth_cells,17093
dtu_slice,timed_endpoints,21654
dtu_slice,wire_length_um,156016
dtu_top,bench_samples_per_clock,32
dtu_top,cell_area_um2,3614.86
dtu_top,core_area_um2,71723.5
dtu_top,die_area_um2,74147.8
dtu_top,excepted_endpoints,470
dtu_top,exceptions,7
dtu_top,hold_slack_ns,0.004603
dtu_top,max_delays_ns,1
dtu_top,period_ns,1
dtu_top,power_mw,214.612
dtu_top,setup_slack_ns,0.023335
dtu_top,synth_cells,18714
dtu_top,timed_endpoints,29820
dtu_top,wire_length_um,698160
