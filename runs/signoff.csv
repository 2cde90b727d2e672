name,figure,value
cdec,bench_cycles,157347
cdec,bench_symbol_cycles,1544
cdec,cell_area_um2,560698
cdec,core_area_um2,4.22816e+06
cdec,die_area_um2,4.41592e+06
cdec,excepted_endpoints,208
cdec,exceptions,14
cdec,hold_slack_ns,0.012711
cdec,max_delays_ns,12.207
cdec,period_ns,12.207
cdec,power_mw,54.0285
cdec,setup_slack_ns,0.416907
cdec,synth_cells,34377
cdec,timed_endpoints,48793
cdec,wire_length_um,2.54963e+06
