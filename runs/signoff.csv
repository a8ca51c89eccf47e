name,figure,value
tarvos_fb,bench_symbol_cycles,43444
tarvos_fb,cell_area_um2,436113
tarvos_fb,core_area_um2,4.8128e+06
tarvos_fb,die_area_um2,4.93285e+06
tarvos_fb,excepted_endpoints,3596
tarvos_fb,exceptions,16
tarvos_fb,hold_slack_ns,0.097751
tarvos_fb,max_delays_ns,29.708
tarvos_fb,period_ns,9.708
tarvos_fb,power_mw,13.9343
tarvos_fb,setup_slack_ns,1.25886
tarvos_fb,synth_cells,19227
tarvos_fb,timed_endpoints,17565
tarvos_fb,wire_length_um,2.20515e+06
