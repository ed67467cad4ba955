name,figure,value
jmd,bench_cycles_per_burst,1000
jmd,cell_area_um2,14476.3
jmd,core_area_um2,34264.2
jmd,die_area_um2,35925.1
jmd,excepted_endpoints,1326
jmd,exceptions,7
jmd,hold_slack_ns,0.010907
jmd,max_delays_ns,11.176
jmd,multicycles,5
jmd,period_ns,1.176
jmd,power_mw,80.6215
jmd,setup_slack_ns,0.01602
jmd,synth_cells,92618
jmd,timed_endpoints,65846
jmd,wire_length_um,726912
