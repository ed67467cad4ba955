set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so they take twice the derate of the
# kit cells, on their delays and on their setup and hold checks. A check's
# early factor scales its hold requirement and its late factor its setup
# requirement, so both are above one.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_64x256/*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_64x256/*}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_64x256/*}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeram7_64x256/*}]
