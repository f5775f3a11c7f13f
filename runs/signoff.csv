name,figure,value
chlorite_cse,bench_resolve_cycles,2725
chlorite_cse,bench_resolve_passes,3
chlorite_cse,cell_area_um2,1.32657e+06
chlorite_cse,core_area_um2,2.73152e+06
chlorite_cse,die_area_um2,2.91841e+06
chlorite_cse,excepted_endpoints,4800
chlorite_cse,exceptions,10
chlorite_cse,hold_slack_ns,0.03114
chlorite_cse,max_delays_ns,6.667
chlorite_cse,period_ns,6.667
chlorite_cse,power_mw,93.8321
chlorite_cse,resolve_cycles_per_pass,908.333
chlorite_cse,setup_slack_ns,0.198158
chlorite_cse,synth_cells,72893
chlorite_cse,timed_endpoints,46224
chlorite_cse,wire_length_um,3.98036e+06
