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
