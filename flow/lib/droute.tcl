source flow/lib/open.tcl
set ::clock_tree_built 1
open_stage 7_groute {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing takes the stage's own thread count
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

set route_args [list -verbose 1 \
  -output_drc $report_dir/8_droute.drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
elapsed detailed_route

# ASAP7 has no diode cell, so antenna repair jumps wires to a higher layer.
set rounds 0
while {[check_antennas -report_file $report_dir/8_droute.antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr rounds
}
elapsed antennas

# saved before extraction, which only reports
save_stage 8_droute

set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
source flow/lib/extract.tcl
extract_stage 8_droute
read_constraints_again
report_stage 8_droute
elapsed reports
