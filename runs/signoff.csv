name,figure,value
cdec,cell_area_um2,556865
cdec,core_area_um2,4.22816e+06
cdec,die_area_um2,4.41592e+06
cdec,hold_slack_ns,0.025716
cdec,period_ns,12.207
cdec,setup_slack_ns,-0.18223
cdec,synth_cells,34307
cdec,wire_length_um,2.50389e+06
