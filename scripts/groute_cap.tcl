# Wire capacitance of every net as estimated from the global route
source flow/lib/open.tcl
set_thread_count 2

set database [expr {[info exists ::env(GROUTE_DB)] ? $::env(GROUTE_DB) : "$build_dir/7_groute.odb"}]
set output [expr {[info exists ::env(GROUTE_CAPS)] ? $::env(GROUTE_CAPS) : "build/rcfit/groute_caps.tsv"}]

if {![file exists $database]} {
  puts "FAIL groute_cap: no database $database"
  exit 1
}
read_libraries slow
read_db $database
apply_platform
apply_layers
set block [ord::get_db_block]

# The router's own result is not kept, only its guides, from which the
# estimate is made again as the global-route stage makes it.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  puts "FAIL groute_cap: $database holds no routing guides"
  exit 1
}
file mkdir [file dirname $output]
source flow/lib/groute_density.tcl
estimate_from_guides [file rootname $output].estimate slow

set handle [open $output.tmp w]
puts $handle [join {net type guides wire_ff pin_ff} \t]
set scene [sta::cmd_scene]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  set wire [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e15}]
  set pins [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e15}]
  puts $handle [join [list [$net getName] [$net getSigType] [llength [$net getGuides]] [format %.5f $wire] [format %.5f $pins]] \t]
  incr nets
}
close $handle
file rename -force $output.tmp $output
puts "groute_caps: $nets nets, $guided with guides, written to $output"
