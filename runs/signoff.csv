name,figure,value
ipe,bench_fetch_bound_pixels_per_kcycle,492
ipe,bench_pixels_per_kcycle,934
ipe,synth_cells,122557
