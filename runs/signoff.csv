name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,425303
tarvos_fb,core_area_um2,4.8128e+06
tarvos_fb,die_area_um2,4.93285e+06
tarvos_fb,excepted_endpoints,3592
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.010202
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,13.9177
tarvos_fb,setup_slack_ns,1.25677
tarvos_fb,synth_cells,19262
tarvos_fb,timed_endpoints,17553
tarvos_fb,wire_length_um,2.29704e+06
