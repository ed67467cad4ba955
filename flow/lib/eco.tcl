source flow/lib/open.tcl
set ::clock_tree_built 1
open_stage 8_droute {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing takes the stage's own thread count
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
source flow/lib/extract.tcl

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

# The global router follows every change from here on and routes the
# changed nets again at -end_incremental; the resizer estimates the nets that
# it changes from the router's routes, and every other net keeps its
# extracted parasitics. Estimating every net from those routes first stopped
# on a net whose routes, rebuilt from its guides, miss one of its four pins
# although the guides cover them all (RSZ-0074, net _001019_, run 005), so
# the first estimate is the placement's, which the extraction then replaces.
global_route -start_incremental
estimate_parasitics -placement
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/8_droute.spef
  }
}
read_extracted
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins

# what each instance is and where, to find what the repairs touch
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [snapshot]
puts "before repairs: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repairs on the extracted database: setup in the functional mode, then hold
# with the test pins free. The resizer takes the nets of every cell that it
# changes, swaps of threshold voltage included, off the extraction and onto
# its estimate, so each round reads the extraction again, which puts it back
# on every net that the round kept, and the next round repairs what that
# shows.
proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_cmd max] 1]
}
# A repair that stops on such a net keeps what it changed before, and the
# stage goes on; the log names the net.
proc try_repair {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "repair stopped: [lindex $args 0]: $message"
    return 0
  }
  return 1
}
for {set round 1} {$round <= 3} {incr round} {
  try_repair repair_design -slew_margin 5 -cap_margin 5
  try_repair repair_timing -setup -setup_margin 10 -max_iterations 10
  read_extracted
  puts "round $round: setup WNS [setup_wns] ps with the extraction read again"
  if {[setup_wns] >= 5} break
}
unset_case_analysis $test_pins
try_repair repair_timing -hold -hold_margin 6
set_case_analysis 0 $test_pins
read_extracted
puts "after hold repair: setup WNS [setup_wns] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
elapsed repairs

# Only new and resized cells move while the placement is made legal.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a cell that changed or moved loses its wires and is routed
# again, and so does every net on a cell within a micron beside or a row
# above or below it: a new cell next to an old pin can leave that pin with no
# access point, and detailed routing then stopped (DRT-1231 on an untouched
# scan enable pin, run 005).
set after [snapshot]
set touched {}
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set ::touched [$net getName] $net
  }
}
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {5 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend buckets $bx,$by $inst
    }
  }
}
set halo_x [expr {$dbu}]
set halo_y [expr {round(0.3 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr moved
  touch_inst $inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $buckets $bx,$by]} continue
      foreach other [dict get $buckets $bx,$by] {
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && [$obox xMax] > $x0 && [$obox yMin] < $y1 && [$obox yMax] > $y0} {
          touch_inst $other
        }
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed] cells new or resized, $moved changed or moved, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Should a pin still have no access point, its instance's nets lose their
# wires too and routing runs again. The pin is named only in the log.
proc route_eco {args} {
  for {set tries 0} {$tries < 4} {incr tries} {
    if {![catch {detailed_route {*}$args} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || ![info exists ::env(ECO_LOG)]} {
      error $message
    }
    set handle [open $::env(ECO_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pin [lindex $pins end]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose instance was not found"
    }
    puts "no access point at $pin: its instance's nets are routed again"
    set ::touched {}
    touch_inst $inst
    dict for {name net} $::touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "detailed route still finds pins without access points"
}

set route_args [list -verbose 1 \
  -output_drc $report_dir/9_eco.drc.rpt]
if {[dict size $touched] > 0} {
  route_eco {*}$route_args
  set rounds 0
  while {[check_antennas -report_file $report_dir/9_eco.antenna.rpt] > 0 && $rounds < 3} {
    repair_antennas -jumper_only
    route_eco {*}$route_args
    incr rounds
  }
}
elapsed eco_route

save_stage 9_eco
extract_stage 9_eco
report_stage 9_eco
elapsed reports
