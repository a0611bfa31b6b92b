name,figure,value
nagoya_bps,bench_pixels_per_cycle,2
nagoya_bps,cell_area_um2,610385
nagoya_bps,core_area_um2,4.47151e+06
nagoya_bps,die_area_um2,5.35664e+06
nagoya_bps,excepted_endpoints,230
nagoya_bps,exceptions,18
nagoya_bps,hold_slack_ns,0.009941
nagoya_bps,max_delays_ns,103.333
nagoya_bps,period_ns,13.333
nagoya_bps,power_mw,97.1192
nagoya_bps,setup_slack_ns,0.442409
nagoya_bps,synth_cells,32263
nagoya_bps,timed_endpoints,52701
nagoya_bps,wire_length_um,2.82747e+06
