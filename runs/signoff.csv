name,figure,value
jmd,bench_cycles_per_burst,1000
jmd,cell_area_um2,13980.1
jmd,core_area_um2,34264.2
jmd,die_area_um2,35925.1
jmd,excepted_endpoints,10
jmd,exceptions,5
jmd,hold_slack_ns,0.00283
jmd,max_delays_ns,11.176
jmd,period_ns,1.176
jmd,power_mw,80.3516
jmd,setup_slack_ns,0.006575
jmd,synth_cells,91843
jmd,timed_endpoints,65345
jmd,wire_length_um,709192
