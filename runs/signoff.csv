name,figure,value
cdec,bench_cycles,157347
cdec,bench_symbol_cycles,1544
cdec,cell_area_um2,571967
cdec,core_area_um2,4.22816e+06
cdec,die_area_um2,4.41592e+06
cdec,excepted_endpoints,208
cdec,exceptions,14
cdec,hold_slack_ns,0.068772
cdec,max_delays_ns,12.207
cdec,period_ns,12.207
cdec,power_mw,57.6447
cdec,setup_slack_ns,0.359659
cdec,synth_cells,34524
cdec,timed_endpoints,50669
cdec,wire_length_um,2.57148e+06
