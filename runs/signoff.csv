name,figure,value
ipe,bench_fetch_bound_pixels_per_kcycle,492
ipe,bench_pixels_per_kcycle,934
ipe,cell_area_um2,17954.1
ipe,core_area_um2,58817.9
ipe,die_area_um2,61058.1
ipe,excepted_endpoints,16
ipe,exceptions,7
ipe,hold_slack_ns,-0.04856
ipe,max_delays_ns,1
ipe,period_ns,1
ipe,power_mw,161.858
ipe,setup_slack_ns,-0.054562
ipe,synth_cells,122557
ipe,timed_endpoints,69955
ipe,wire_length_um,880332
