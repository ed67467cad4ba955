set design jmd
# JMD_BUILD moves a trial run's databases and reports out of the flow's own
# folder; make leaves it unset.
set build_dir [expr {[info exists ::env(JMD_BUILD)] ? $::env(JMD_BUILD) : "build/jmd"}]
set report_dir $build_dir/reports
set platform_dir build/platform

set core_period 1176

# Cells are placed and legalised without padding. With one site on each side,
# the forward ranking's 67% at placement held 94% of the sites, and
# legalising the tree's and hold repair's cells took the tree stage from
# -32.5 to -426.0 ps (9% more wire; run 013). JMD_PADDING sets it for a trial.
set cell_padding [expr {[info exists ::env(JMD_PADDING)] ? $::env(JMD_PADDING) : 0}]

# flops and their scan twins
set flop_cell DFFHQNx1
set flop_vt L
set scan_cell SDFHx1
set unscanned {u_core_rst_sync.* u_axi_rst_sync.*}
set unscanned_count 4
set scan_enable_port scan_en

set macro_instances 8

set flow_sdc constraints/jmd_flow.sdc

# clocks and the tree stage's own steps
set clock_ports {core_clk axi_clk}
set clock_file flow/jmd/clock.tcl

# path groups of the placement report, and the activity of the power estimate
set groups_file flow/jmd/groups.tcl
set activity_file flow/jmd/activity.tcl
