name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,417858
tarvos_fb,core_area_um2,4.8128e+06
tarvos_fb,die_area_um2,4.93285e+06
tarvos_fb,excepted_endpoints,4004
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.07687
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,8.04531
tarvos_fb,setup_slack_ns,1.52651
tarvos_fb,synth_cells,20148
tarvos_fb,timed_endpoints,18315
tarvos_fb,wire_length_um,1.88374e+06
tarvos_fb_120,bench_symbol_cycles,43444
tarvos_fb_120,cell_area_um2,417858
tarvos_fb_120,core_area_um2,4.8128e+06
tarvos_fb_120,die_area_um2,4.93285e+06
tarvos_fb_120,excepted_endpoints,4004
tarvos_fb_120,exceptions,16
tarvos_fb_120,hold_slack_ns,0.07687
tarvos_fb_120,max_delays_ns,28.333
tarvos_fb_120,period_ns,8.333
tarvos_fb_120,power_mw,9.3435
tarvos_fb_120,setup_slack_ns,0.151513
tarvos_fb_120,synth_cells,20148
tarvos_fb_120,timed_endpoints,18315
tarvos_fb_120,wire_length_um,1.88374e+06
tarvos_fb_compact,bench_symbol_cycles,43444
tarvos_fb_compact,cell_area_um2,420560
tarvos_fb_compact,core_area_um2,3.80781e+06
tarvos_fb_compact,die_area_um2,3.9204e+06
tarvos_fb_compact,excepted_endpoints,4004
tarvos_fb_compact,exceptions,16
tarvos_fb_compact,hold_slack_ns,0.076904
tarvos_fb_compact,max_delays_ns,29.708
tarvos_fb_compact,period_ns,9.708
tarvos_fb_compact,power_mw,8.62729
tarvos_fb_compact,setup_slack_ns,1.33125
tarvos_fb_compact,synth_cells,20280
tarvos_fb_compact,timed_endpoints,18315
tarvos_fb_compact,wire_length_um,2.0141e+06
tarvos_fb_lp,bench_symbol_cycles,43444
tarvos_fb_lp,cell_area_um2,440925
tarvos_fb_lp,core_area_um2,4.8128e+06
tarvos_fb_lp,die_area_um2,4.93285e+06
tarvos_fb_lp,excepted_endpoints,4004
tarvos_fb_lp,exceptions,16
tarvos_fb_lp,hold_slack_ns,0.074579
tarvos_fb_lp,max_delays_ns,29.708
tarvos_fb_lp,period_ns,9.708
tarvos_fb_lp,power_mw,9.36684
tarvos_fb_lp,setup_slack_ns,1.03172
tarvos_fb_lp,synth_cells,21424
tarvos_fb_lp,timed_endpoints,19547
tarvos_fb_lp,wire_length_um,2.63803e+06
