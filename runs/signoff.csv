name,figure,value
jmd,bench_cycles_per_burst,1000
jmd,cell_area_um2,13945.4
jmd,core_area_um2,34264.2
jmd,die_area_um2,35925.1
jmd,excepted_endpoints,10
jmd,exceptions,5
jmd,hold_slack_ns,0.000466
jmd,max_delays_ns,11.176
jmd,period_ns,1.176
jmd,power_mw,80.1665
jmd,setup_slack_ns,-0.008516
jmd,synth_cells,91843
jmd,timed_endpoints,65345
jmd,wire_length_um,709986
