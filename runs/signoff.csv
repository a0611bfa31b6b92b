name,figure,value
nagoya_bps,bench_pixels_per_cycle,2
nagoya_bps,cell_area_um2,487375
nagoya_bps,core_area_um2,4.32524e+06
nagoya_bps,die_area_um2,4.52127e+06
nagoya_bps,excepted_endpoints,228
nagoya_bps,exceptions,18
nagoya_bps,hold_slack_ns,0.058215
nagoya_bps,max_delays_ns,103.333
nagoya_bps,period_ns,13.333
nagoya_bps,power_mw,91.1309
nagoya_bps,setup_slack_ns,0.553546
nagoya_bps,synth_cells,27487
nagoya_bps,timed_endpoints,40488
nagoya_bps,wire_length_um,2.2288e+06
