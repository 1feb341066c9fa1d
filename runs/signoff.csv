name,figure,value
ipe,bench_fetch_bound_pixels_per_kcycle,492
ipe,bench_pixels_per_kcycle,935
ipe,cell_area_um2,17757.4
ipe,core_area_um2,58762.3
ipe,die_area_um2,61003.4
ipe,excepted_endpoints,16
ipe,exceptions,7
ipe,hold_slack_ns,0.009698
ipe,max_delays_ns,1
ipe,period_ns,1
ipe,power_mw,162.404
ipe,setup_slack_ns,-0.013376
ipe,synth_cells,122663
ipe,timed_endpoints,69705
ipe,wire_length_um,836419
ipe_eco,bench_fetch_bound_pixels_per_kcycle,492
ipe_eco,bench_pixels_per_kcycle,935
ipe_eco,cell_area_um2,17763.1
ipe_eco,core_area_um2,58762.3
ipe_eco,die_area_um2,61003.4
ipe_eco,excepted_endpoints,16
ipe_eco,exceptions,7
ipe_eco,hold_slack_ns,0.009983
ipe_eco,max_delays_ns,1
ipe_eco,period_ns,1
ipe_eco,power_mw,162.689
ipe_eco,setup_slack_ns,-0.027585
ipe_eco,synth_cells,122663
ipe_eco,timed_endpoints,69705
ipe_eco,wire_length_um,836447
