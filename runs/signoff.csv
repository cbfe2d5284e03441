name,figure,value
itp,cell_area_um2,6808.42
itp,core_area_um2,27835
itp,die_area_um2,29326.1
itp,excepted_endpoints,515
itp,exceptions,15
itp,hold_slack_ns,0.009089
itp,max_delays_ns,1.25
itp,period_ns,1.25
itp,setup_slack_ns,-0.045926
itp,synth_cells,39520
itp,timed_endpoints,33927
itp,wire_length_um,519586
