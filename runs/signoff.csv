name,figure,value
cdec,bench_cycles,157347
cdec,bench_symbol_cycles,1544
cdec,cell_area_um2,552476
cdec,core_area_um2,4.22816e+06
cdec,die_area_um2,4.41592e+06
cdec,excepted_endpoints,208
cdec,exceptions,14
cdec,hold_slack_ns,0.023631
cdec,max_delays_ns,12.207
cdec,period_ns,12.207
cdec,setup_slack_ns,0.210515
cdec,synth_cells,34327
cdec,timed_endpoints,48843
cdec,wire_length_um,2.45769e+06
