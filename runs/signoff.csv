name,figure,value
jmd,bench_cycles_per_burst,1000
jmd,cell_area_um2,14531.7
jmd,core_area_um2,34264.2
jmd,die_area_um2,35925.1
jmd,excepted_endpoints,1318
jmd,exceptions,7
jmd,hold_slack_ns,0.006433
jmd,max_delays_ns,11.176
jmd,multicycles,5
jmd,period_ns,1.176
jmd,power_mw,80.4868
jmd,setup_slack_ns,0.022879
jmd,synth_cells,92532
jmd,timed_endpoints,65768
jmd,wire_length_um,728053
