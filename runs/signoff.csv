name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,415572
tarvos_fb,core_area_um2,4.8128e+06
tarvos_fb,die_area_um2,4.93285e+06
tarvos_fb,excepted_endpoints,3612
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.074744
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,9.77818
tarvos_fb,setup_slack_ns,1.22434
tarvos_fb,synth_cells,19142
tarvos_fb,timed_endpoints,17594
tarvos_fb,wire_length_um,2.14776e+06
tarvos_fb_eco1,bench_symbol_cycles,43444
tarvos_fb_eco1,cell_area_um2,418442
tarvos_fb_eco1,core_area_um2,4.8128e+06
tarvos_fb_eco1,die_area_um2,4.93285e+06
tarvos_fb_eco1,excepted_endpoints,3668
tarvos_fb_eco1,exceptions,16
tarvos_fb_eco1,hold_slack_ns,0.074744
tarvos_fb_eco1,max_delays_ns,29.708
tarvos_fb_eco1,period_ns,9.708
tarvos_fb_eco1,power_mw,9.8172
tarvos_fb_eco1,setup_slack_ns,1.22434
tarvos_fb_eco1,synth_cells,19275
tarvos_fb_eco1,timed_endpoints,17762
tarvos_fb_eco1,wire_length_um,2.16151e+06
