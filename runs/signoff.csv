name,figure,value
itp,bench_lookups_per_cycle,1
itp,bench_lookups_per_cycle_indirect,1
itp,bench_max_latency_cycles,4
itp,cell_area_um2,6403.03
itp,core_area_um2,27454.3
itp,die_area_um2,28934.2
itp,excepted_endpoints,515
itp,exceptions,15
itp,hold_slack_ns,0.004243
itp,max_delays_ns,1.65
itp,period_ns,1.25
itp,power_mw,82.0045
itp,setup_slack_ns,0.004478
itp,synth_cells,37960
itp,timed_endpoints,33623
itp,wire_length_um,516538
