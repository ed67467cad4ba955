set core_period 1176

create_clock -name core_clk -period $core_period [get_ports core_clk]
# axi_clk is core_clk divided by two outside the block, with rising edges aligned
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

source constraints/jmd_common.sdc
source constraints/jmd_board.sdc
source constraints/jmd_ports.sdc

# The test pins stay free here and are timed like the scan data pins, so that
# placement buffers their fan-out and shift paths get hold repair.
set test_delay [expr {0.3 * $core_period}]
set_input_delay {*}$core -max $test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

source constraints/jmd_resets.sdc
source constraints/jmd_paths.sdc

# Drivers take at most 16 loads in the flow. On run 006's worst paths, the
# nets of 16 loads or more held most of the wire delay that detailed route
# added to global route's estimate (a BUFx5 with 48 loads over 106 um: 54 ps
# estimated, 94 ps extracted to its farthest load), in vias that the estimate
# leaves out.
set_max_fanout 16 [current_design]
