name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,418368
tarvos_fb,core_area_um2,4.8128e+06
tarvos_fb,die_area_um2,4.93285e+06
tarvos_fb,excepted_endpoints,4078
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.080563
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,7.97936
tarvos_fb,setup_slack_ns,1.58851
tarvos_fb,synth_cells,20108
tarvos_fb,timed_endpoints,18323
tarvos_fb,wire_length_um,1.86984e+06
tarvos_fb_120,bench_symbol_cycles,43444
tarvos_fb_120,cell_area_um2,418368
tarvos_fb_120,core_area_um2,4.8128e+06
tarvos_fb_120,die_area_um2,4.93285e+06
tarvos_fb_120,excepted_endpoints,4078
tarvos_fb_120,exceptions,16
tarvos_fb_120,hold_slack_ns,0.080563
tarvos_fb_120,max_delays_ns,28.333
tarvos_fb_120,period_ns,8.333
tarvos_fb_120,power_mw,9.26635
tarvos_fb_120,setup_slack_ns,0.21351
tarvos_fb_120,synth_cells,20108
tarvos_fb_120,timed_endpoints,18323
tarvos_fb_120,wire_length_um,1.86984e+06
tarvos_fb_compact,bench_symbol_cycles,43444
tarvos_fb_compact,cell_area_um2,421030
tarvos_fb_compact,core_area_um2,3.80781e+06
tarvos_fb_compact,die_area_um2,3.9204e+06
tarvos_fb_compact,excepted_endpoints,4078
tarvos_fb_compact,exceptions,16
tarvos_fb_compact,hold_slack_ns,0.076298
tarvos_fb_compact,max_delays_ns,29.708
tarvos_fb_compact,period_ns,9.708
tarvos_fb_compact,power_mw,8.55705
tarvos_fb_compact,setup_slack_ns,0.875271
tarvos_fb_compact,synth_cells,20176
tarvos_fb_compact,timed_endpoints,18323
tarvos_fb_compact,wire_length_um,2.03527e+06
tarvos_fb_lp,bench_symbol_cycles,43444
tarvos_fb_lp,cell_area_um2,433166
tarvos_fb_lp,core_area_um2,4.8128e+06
tarvos_fb_lp,die_area_um2,4.93285e+06
tarvos_fb_lp,excepted_endpoints,4086
tarvos_fb_lp,exceptions,16
tarvos_fb_lp,hold_slack_ns,0.079448
tarvos_fb_lp,max_delays_ns,29.708
tarvos_fb_lp,period_ns,9.708
tarvos_fb_lp,power_mw,8.95996
tarvos_fb_lp,setup_slack_ns,0.677058
tarvos_fb_lp,synth_cells,21330
tarvos_fb_lp,timed_endpoints,19571
tarvos_fb_lp,wire_length_um,2.55525e+06
