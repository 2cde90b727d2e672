name,figure,value
cdec,bench_cycles,157347
cdec,bench_symbol_cycles,1544
cdec,cell_area_um2,552251
cdec,core_area_um2,4.34178e+06
cdec,die_area_um2,4.53203e+06
cdec,excepted_endpoints,208
cdec,exceptions,14
cdec,hold_slack_ns,0.038396
cdec,max_delays_ns,12.207
cdec,period_ns,12.207
cdec,power_mw,35.8599
cdec,setup_slack_ns,0.434047
cdec,synth_cells,34384
cdec,timed_endpoints,51000
cdec,wire_length_um,2.62795e+06
