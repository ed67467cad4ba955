source flow/lib/open.tcl
source flow/lib/groute_density.tcl
source flow/lib/macro_clear.tcl
set ::clock_tree_built 1
open_stage 6_cts {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins

# the block's own layer adjustments, if it has any
if {[file exists flow/$design/layers.tcl]} {
  source flow/$design/layers.tcl
}

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/7_groute.congestion.rpt
estimate_parasitics -global_routing
read_constraints_again
report_stage 7_groute_initial
elapsed global_route

# Repairs with the routed parasitics. The global router follows every change
# from -start_incremental on and routes the changed nets again at
# -end_incremental; started after the repairs, it left the guides of the
# nets they changed stale, and the resizer could not build those nets from
# them later (RSZ-0074, run 004).
set_placement_padding -global -left $::cell_padding -right $::cell_padding
global_route -start_incremental
# with the test pins free, as at placement and in the tree stage
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
clear_macros $report_dir/7_groute.clear_design.txt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
elapsed repair_design

global_route -start_incremental
repair_timing -setup -setup_margin $repair_aim_ps(7_groute) -max_iterations 20
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 8
set_case_analysis 0 $test_pins
clear_macros $report_dir/7_groute.clear_repair.txt
detailed_placement
global_route -end_incremental \
  -congestion_report_file $report_dir/7_groute.congestion_repaired.rpt
check_placement -verbose
estimate_from_guides $build_dir/7_groute.estimate {slow fast}
global_connect
elapsed repair_timing

report_stage 7_groute
save_stage 7_groute
elapsed reports

# congestion map
set ::env(QT_QPA_PLATFORM) offscreen
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 800 \
  -display_option {{Layers/*} false} -display_option {{Heat Maps/Routing Congestion} true} \
  $report_dir/7_groute.congestion.png
