name,figure,value
ipe,bench_fetch_bound_pixels_per_kcycle,492
ipe,bench_pixels_per_kcycle,935
ipe,cell_area_um2,17947.1
ipe,core_area_um2,59096.1
ipe,die_area_um2,60778
ipe,excepted_endpoints,16
ipe,exceptions,7
ipe,hold_slack_ns,0.007049
ipe,max_delays_ns,1
ipe,period_ns,1
ipe,power_mw,162.894
ipe,setup_slack_ns,0.009567
ipe,synth_cells,123239
ipe,timed_endpoints,70420
ipe,wire_length_um,835577
ipe_eco,bench_fetch_bound_pixels_per_kcycle,492
ipe_eco,bench_pixels_per_kcycle,935
ipe_eco,cell_area_um2,17953.4
ipe_eco,core_area_um2,59096.1
ipe_eco,die_area_um2,60778
ipe_eco,excepted_endpoints,16
ipe_eco,exceptions,7
ipe_eco,hold_slack_ns,0.010129
ipe_eco,max_delays_ns,1
ipe_eco,period_ns,1
ipe_eco,power_mw,163.183
ipe_eco,setup_slack_ns,0.013941
ipe_eco,synth_cells,123239
ipe_eco,timed_endpoints,70420
ipe_eco,wire_length_um,835672
