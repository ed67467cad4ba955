source flow/lib/open.tcl
set ::clock_tree_built 1
# The setup ECO stage: the endpoints that still read under the aim on the
# wires' own extraction after the threshold-voltage stage are repaired on
# the routed database, and only the nets that the repair changes are routed
# again. The ECO stage routes every signal net again after its last reading,
# and that reroute moves paths by up to 30 ps that no reading before it
# shows: m_axis_llr_tvalid read +9.4 ps on the guides and -4.2 ps on the
# extraction after the reroute, on a path from the core reset synchroniser
# whose cells were all SLVT already, so the threshold-voltage stage had
# nothing to swap (run 031). Here the repair reads every net that it does not
# change on its extraction, and the reroute follows the same guides.
#
# Hold endpoints under the pass mark get hold repair in the same rounds,
# with the test pins free: the ECO stage's reroute took hold from +11.0 ps
# on its extraction before the reroute to -8.3 ps after it (run 034), and
# the threshold-voltage stage found no cell with the setup slack to go one
# flavour slower.
#
# SETUP_ECO_FROM names another routed stage, with the extraction that its
# wires have, for a trial.
set from [expr {[info exists ::env(SETUP_ECO_FROM)] ? $::env(SETUP_ECO_FROM) : "10_vt"}]
set from_spef [expr {[info exists ::env(SETUP_ECO_SPEF)] ? $::env(SETUP_ECO_SPEF) : "$build_dir/9_eco.spef"}]
set stage 11_setup
open_stage $from {slow fast}
if {[file exists flow/$design/layers.tcl]} {
  source flow/$design/layers.tcl
}
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
source flow/lib/extract.tcl
source flow/lib/readings.tcl

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

set test_pins [get_ports {scan_en test_mode}]
proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_cmd max] 1]
}
proc hold_wns {} {
  unset_case_analysis $::test_pins
  set wns [sta::format_time [sta::worst_slack_cmd min] 1]
  set_case_analysis 0 $::test_pins
  return $wns
}
proc summary {label} {
  unset_case_analysis $::test_pins
  set over [slew_nets 320.0]
  set_case_analysis 0 $::test_pins
  puts "$label: setup WNS [setup_wns] ps, hold WNS [hold_wns] ps, [dict size $over] nets with a pin over 320 ps"
}
# The endpoints under the aim, with their slack: setup in the functional
# mode, hold with the test pins free.
proc endpoints_under {aim {delay max}} {
  if {$delay eq "min"} {
    unset_case_analysis $::test_pins
  }
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $aim] {
    set pin [get_property [get_property $path_end endpoint] full_name]
    lappend found [format "%s %.1f ps" $pin [expr {[get_property $path_end slack]}]]
  }
  if {$delay eq "min"} {
    set_case_analysis 0 $::test_pins
  }
  return $found
}

# The timer reads the wires' extraction; a net that the repair changes is
# estimated by the resizer from its placement, as in the ECO stage.
proc read_wires {spef} {
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints_again
  # scan_en and test_mode are held constant in every sign-off mode (0 in
  # mode func, 1 in mode shift), so no mode times a path from them. Timed
  # with the test pins free, test_mode's path to u_search.list_odd read
  # 12.7 ps of setup and kept hold repair off that endpoint (run 034).
  set_false_path -from $::test_pins
}
read_wires $from_spef

# The repair aims at 20 ps, since the reroute below moves paths by up to
# 14 ps (m_axis_llr_tvalid in run 031's ECO stage); a round's reroute is
# judged on its extraction, and a round that leaves an endpoint under 2 ps is
# followed by another.
set aim_ps 20.0
set pass_ps 2.0
set hold_aim_ps 10.0

# master, place and orientation of each instance
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

summary "routed database of $from"
set spef $from_spef
set changed_total 0
set saved 0
for {set round 1} {$round <= 2} {incr round} {
  set under [endpoints_under $pass_ps]
  set hold_under [endpoints_under $pass_ps min]
  puts "round $round: [llength $under] endpoints under $pass_ps ps ([join $under {, }])"
  puts "round $round: [llength $hold_under] hold endpoints under $pass_ps ps ([join $hold_under {, }])"
  if {[llength $under] == 0 && [llength $hold_under] == 0} break
  set before [snapshot]

  # Buffers stay: on the routed database, removing one left its output net
  # without a pin but with its wire, and the global router then stopped the
  # repair (GRT-0703, run 026). Clock nets are not touched by setup repair.
  if {[llength $under] > 0} {
    puts "round $round: [llength [endpoints_under $aim_ps]] endpoints under the aim of $aim_ps ps"
    repair_timing -setup -setup_margin $aim_ps -max_iterations 10 -skip_buffer_removal
    puts "round $round: setup WNS [setup_wns] ps on the resizer's estimate of the changed nets"
  }
  if {[llength $hold_under] > 0} {
    unset_case_analysis $test_pins
    repair_timing -hold -hold_margin $hold_aim_ps -setup_margin $hold_aim_ps -skip_buffer_removal
    set_case_analysis 0 $test_pins
    puts "round $round: setup WNS [setup_wns] ps, hold WNS [hold_wns] ps on the resizer's estimate of the changed nets"
  }

  # Only the new, resized and moved cells are made legal; every other cell
  # is locked in place meanwhile.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_route -end_incremental

  # Every signal net loses its wires and is routed again along its guides,
  # which the global router has renewed only for the nets that the repair
  # changed. Routing again only the changed nets stopped five times on scan
  # enable pins of untouched flops without an access point (DRT-1231, 9 nets
  # of 4 resized cells on run 031's database, with the violations growing
  # from 37 to 132 at each try), as in the ECO stage's trials (run 005).
  set after [snapshot]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    puts "changed: $name [dict get $after $name]"
    incr moved
  }
  set changed_total [expr {$changed_total + [llength $changed]}]
  puts "round $round: [llength $changed] cells new or resized, $moved changed or moved"
  if {$moved == 0} {
    puts "round $round: the repair changed nothing"
    break
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  elapsed "round $round edits"

  set route_args [list -verbose 1 \
    -output_drc $report_dir/$stage.drc.rpt -drc_report_iter_step 10]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas -report_file $report_dir/$stage.antenna.rpt] > 0 && $antenna_rounds < 3} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  elapsed "round $round route"
  # Saved before extraction, which rewrites the wires without the router's
  # patches: 9_eco.odb's DEF held 181,399 patch rectangles before
  # extract_parasitics and 11 after it, and a stage saved after its
  # extraction gave a GDS that lacked 35 wires and broke the deck's V1
  # enclosure and M2 and M3 spacing rules thousands of times (run 032).
  save_stage $stage
  set saved 1

  set_case_analysis 0 $test_pins
  extract_stage $stage
  set spef $build_dir/$stage.spef
  read_wires $spef
  summary "round $round on the extraction"
  elapsed "round $round extraction"
}

# The stage always leaves its database and the extraction of its wires; a
# database that no round routed is saved here.
if {$spef ne "$build_dir/$stage.spef"} {
  file copy -force $spef $build_dir/$stage.spef
}
set under [endpoints_under $pass_ps]
set hold_under [endpoints_under $pass_ps min]
puts "$changed_total cells new or resized; [llength $under] endpoints under $pass_ps ps ([join $under {, }]), [llength $hold_under] hold endpoints under $pass_ps ps ([join $hold_under {, }])"
if {!$saved} {
  save_stage $stage
}
report_stage $stage
elapsed reports
