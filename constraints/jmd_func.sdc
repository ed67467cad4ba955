set core_period 1176

create_clock -name core_clk -period $core_period [get_ports core_clk]
# axi_clk is core_clk divided by two outside the block, with rising edges aligned
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# no scan shift in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronisers and the clock gates work normally.
set_case_analysis 0 [get_ports test_mode]

source constraints/jmd_common.sdc
source constraints/jmd_board.sdc
source constraints/jmd_ports.sdc
source constraints/jmd_resets.sdc
source constraints/jmd_paths.sdc
