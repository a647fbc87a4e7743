name,figure,value
hsd,bench_points_per_second,2.90023e+07
hsd,bench_sustained_from_ns,400593
hsd,bench_sustained_to_ns,541824
hsd,cell_area_um2,219802
hsd,core_area_um2,1.02939e+07
hsd,die_area_um2,1.03646e+07
hsd,excepted_endpoints,1990
hsd,exceptions,16
hsd,hold_slack_ns,0.038247
hsd,max_delays_ns,8.62
hsd,period_ns,8.62
hsd,power_mw,63.7685
hsd,setup_slack_ns,1.55329
hsd,synth_cells,7179
hsd,timed_endpoints,9396
hsd,wire_length_um,1.39288e+06
hsd_lane,bench_points_per_second,2.90023e+07
hsd_lane,bench_sustained_from_ns,400593
hsd_lane,bench_sustained_to_ns,541824
hsd_lane,cell_area_um2,448904
hsd_lane,core_area_um2,1.98906e+06
hsd_lane,die_area_um2,2.01317e+06
hsd_lane,excepted_endpoints,2052
hsd_lane,exceptions,8
hsd_lane,hold_slack_ns,0.059047
hsd_lane,max_delays_ns,8.62
hsd_lane,period_ns,8.62
hsd_lane,power_mw,14.1884
hsd_lane,setup_slack_ns,0.747044
hsd_lane,synth_cells,18128
hsd_lane,timed_endpoints,16736
hsd_lane,wire_length_um,1.60612e+06
