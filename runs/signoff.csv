name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,427295
tarvos_fb,core_area_um2,4.65961e+06
tarvos_fb,die_area_um2,4.77227e+06
tarvos_fb,excepted_endpoints,3592
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.028437
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,14.0708
tarvos_fb,setup_slack_ns,1.21587
tarvos_fb,synth_cells,19262
tarvos_fb,timed_endpoints,17553
tarvos_fb,wire_length_um,2.29685e+06
