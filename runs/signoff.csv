name,figure,value
hsd,bench_points_per_second,2.90023e+07
hsd,bench_sustained_from_ns,400593
hsd,bench_sustained_to_ns,541824
hsd,cell_area_um2,268475
hsd,core_area_um2,1.02939e+07
hsd,die_area_um2,1.03646e+07
hsd,excepted_endpoints,1878
hsd,exceptions,16
hsd,hold_slack_ns,0.101358
hsd,max_delays_ns,8.62
hsd,period_ns,8.62
hsd,power_mw,162.537
hsd,setup_slack_ns,1.52178
hsd,synth_cells,10088
hsd,timed_endpoints,8802
hsd,wire_length_um,1.49119e+06
hsd_lane,bench_points_per_second,2.90023e+07
hsd_lane,bench_sustained_from_ns,400593
hsd_lane,bench_sustained_to_ns,541824
hsd_lane,cell_area_um2,448420
hsd_lane,core_area_um2,1.98906e+06
hsd_lane,die_area_um2,2.01317e+06
hsd_lane,excepted_endpoints,2056
hsd_lane,exceptions,8
hsd_lane,hold_slack_ns,0.055943
hsd_lane,max_delays_ns,8.62
hsd_lane,period_ns,8.62
hsd_lane,power_mw,14.1063
hsd_lane,setup_slack_ns,0.716941
hsd_lane,synth_cells,18283
hsd_lane,timed_endpoints,16732
hsd_lane,wire_length_um,1.59342e+06
