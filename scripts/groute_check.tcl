# Global route on a stage database with the platform's layers and the block's
# adjustments, overflow allowed, for judging a placement: congestion report,
# WNS before and after, worst paths and the congestion map. Not a flow stage.
# GR_STAGE names the database in the build folder, GR_OUT the output prefix.
foreach name {GR_STAGE GR_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL groute_check: $name is not set"
    exit 1
  }
}
source flow/lib/open.tcl
set_thread_count [expr {[info exists ::env(GR_THREADS)] ? $::env(GR_THREADS) : 4}]
open_stage $::env(GR_STAGE) {slow fast}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[file exists flow/$design/layers.tcl]} { source flow/$design/layers.tcl }
estimate_parasitics -placement
puts "placement estimate WNS [sta::format_time [sta::worst_slack_cmd max] 1] TNS [sta::format_time [sta::total_negative_slack_cmd max] 1]"
set t [clock seconds]
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(GR_OUT).rpt
puts "elapsed [expr {[clock seconds] - $t}] s"
estimate_parasitics -global_routing
puts "global route WNS [sta::format_time [sta::worst_slack_cmd max] 1] TNS [sta::format_time [sta::total_negative_slack_cmd max] 1]"
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 > $::env(GR_OUT).paths
set ::env(QT_QPA_PLATFORM) offscreen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 800 \
  -display_option {{Layers/*} false} -display_option {{Heat Maps/Routing Congestion} true} $::env(GR_OUT).png
