name,figure,value
jmd,bench_cycles_per_burst,996
jmd,cell_area_um2,10578.2
jmd,core_area_um2,34264.2
jmd,die_area_um2,35925.1
jmd,excepted_endpoints,8
jmd,exceptions,5
jmd,hold_slack_ns,0.002886
jmd,max_delays_ns,11.176
jmd,period_ns,1.176
jmd,power_mw,70.1283
jmd,setup_slack_ns,-0.043636
jmd,synth_cells,70836
jmd,timed_endpoints,52861
jmd,wire_length_um,543335
