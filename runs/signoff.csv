name,figure,value
itp,bench_lookups_per_cycle,1
itp,bench_lookups_per_cycle_indirect,1
itp,bench_max_latency_cycles,4
itp,cell_area_um2,6533.17
itp,core_area_um2,27835
itp,die_area_um2,29326.1
itp,excepted_endpoints,515
itp,exceptions,15
itp,hold_slack_ns,0.007243
itp,max_delays_ns,1.25
itp,period_ns,1.25
itp,power_mw,82.1433
itp,setup_slack_ns,-0.019962
itp,synth_cells,39593
itp,timed_endpoints,33991
itp,wire_length_um,525379
