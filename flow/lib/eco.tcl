source flow/lib/open.tcl
set ::clock_tree_built 1
open_stage 8_droute {slow fast}
if {[file exists flow/$design/layers.tcl]} {
  source flow/$design/layers.tcl
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing takes the stage's own thread count
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
source flow/lib/extract.tcl
source flow/lib/readings.tcl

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

# read_spef replaces every net's parasitics, and a net that a repair changed
# keeps its extracted values for the pins that are left, or none at all: the
# hold buffer of run 007 and the net that it drove read 0 fF of wire after
# the extraction was read again, and its paths -2.4 ps where the estimate
# gives -92 ps. So each reading takes the extraction for the nets whose pins
# are as extracted, and the placement estimate for the rest.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set extracted_pins [net_pins]
source flow/lib/groute_density.tcl
# A net that a repair left without a pin goes, with its routed wire: it
# needs no parasitics, and the merge stopped on one (net39949, emptied by a
# repair that then stopped, run 026).
proc remove_empty_nets {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed > 0} {
    puts "$removed nets without a pin removed"
  }
}
# After the ECO stage's global route (-end_incremental) the nets that the
# repairs changed have guides of their own, and the reading takes their
# estimate from those guides, at the global-route stage's capacitance per um
# (flow/lib/groute_density.tcl), since the placement estimate puts a
# straight wire where routing goes round a RAM: the midway slew buffer on
# net33907 read +25.6 ps of setup on the placement estimate and -24.3 ps on
# the extraction after the reroute, its 57.5 um to its loads routed in
# 136 um (run 023).
proc read_extracted {{source placement}} {
  remove_empty_nets
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::extracted_pins $name] || [dict get $::extracted_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  set handle [open $::build_dir/9_eco.changed.txt w]
  puts $handle [join $changed \n]
  close $handle
  # The placement estimate as well, for the changed nets that the global
  # router leaves without a route of their own (22 of 1,455 after the ECO
  # stage's global route in a trial on run 022's database), and first, so
  # that the resizer goes on with the source that was asked for.
  set base $::build_dir/9_eco.estimate
  estimate_parasitics -placement -spef_file $base.spef
  set estimates [list ${base}_slow.spef ${base}_fast.spef]
  set fallbacks [list {} {}]
  if {$source eq "global_routing"} {
    foreach corner {slow fast} {
      file rename -force ${base}_$corner.spef ${base}_$corner.placement.spef
    }
    set fallbacks [list ${base}_slow.placement.spef ${base}_fast.placement.spef]
    set estimates [guide_density_spefs $base {slow fast}]
  }
  foreach corner {slow fast} estimate $estimates fallback $fallbacks {
    set options [expr {$fallback eq "" ? {} : [list --fallback $fallback]}]
    puts [exec python3 flow/lib/merge_spef.py $::build_dir/8_droute.spef $estimate \
      $::build_dir/9_eco.changed.txt $::build_dir/9_eco.merged_$corner.spef {*}$options]
    read_spef -corner $corner $::build_dir/9_eco.merged_$corner.spef
  }
  puts "[llength $changed] nets changed since the extraction, estimated from the $source"
}
read_extracted
read_constraints_again
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins

# Hold cells in scan_en's own buffer tree come out, and the repairs below
# leave hold paths from scan_en alone. Sign-off holds scan_en at 0 in mode
# func and at 1 in mode shift, so no mode times a path from it. The flow's
# hold repairs run with it free, so that the shift paths along the chains
# get their cells, and global route's repair put a delay cell in its tree
# ahead of 231 flops (hold39788, HB4xp67, run 022), where
# flow/check_floorplan.tcl reads a cell that is not a buffer on the enable.
proc enable_tree_hold_cells {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} continue
      # the resizer names its hold cells hold*; HB cells of a fan-out tree stay
      if {[string match HB* $master] && [string match hold* [$inst getName]]} {
        lappend found $inst
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}
# a buffer or delay cell out, its loads back on its input's net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm connect $input
  }
  odb::dbNet_destroy $output
  return $input
}
set enable_cells 0
foreach inst [enable_tree_hold_cells scan_en] {
  remove_buffer $inst
  incr enable_cells
}
puts "$enable_cells hold cells taken out of scan_en's buffer tree"
read_extracted
# scan_en is held constant in every sign-off mode (see above)
set_false_path -hold -from [get_ports scan_en]

# The macros' clock pins take 10 ps more hold uncertainty here than the 8 ps
# of sign-off, so that the repairs leave the RAM inputs that much more. The
# reroute took 13.7 ps at a path-stack RAM's write data in run 029 (+9.8 ps
# on the guides, -3.9 ps after the reroute). Raising the aim of every
# endpoint to 15 ps instead added hold cells until the stage's global route
# overflowed (GRT-0116, run 030).
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 18 $macro_clock_pins
puts "[llength $macro_clock_pins] macro clock pins at 18 ps of hold uncertainty"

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

# Setup repair keeps every buffer: on the routed database, removing one left
# its output net without a pin but with its wire, and the global router then
# stopped the repair in its first pass (GRT-0703, run 026, -76.2 ps unrepaired).
#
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
# The slew margin is 10%: two pins ended 6 ps over the 320 ps limit at
# sign-off after the reroute lengthened their nets, from a 5% margin (run 008).
# Up to six rounds while each gains at least 2 ps: run 015's three rounds
# read -50.6, -35.0 and -13.8 ps and were still gaining when the count ran
# out. The rounds aim at 30 ps: the reroute below moves paths by up to that
# much, which no reading before it shows (a round read +10.6 ps, sign-off
# -15.7 ps on paths of u_search.issue_deferred, run 017).
set last_wns {}
for {set round 1} {$round <= 6} {incr round} {
  # with the test pins free: their nets are constants for timing, and no
  # stage saw their slew (52 pins over at SS on the test_mode fan-out, run 015)
  unset_case_analysis $test_pins
  try_repair repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $test_pins
  try_repair repair_timing -setup -setup_margin 30 -max_iterations 10 -skip_buffer_removal
  read_extracted
  puts "round $round: setup WNS [setup_wns] ps with the extraction read again"
  if {[setup_wns] >= 25} break
  if {$last_wns ne {} && [setup_wns] < $last_wns + 2} {
    puts "round $round gained less than 2 ps: setup repair stops"
    break
  }
  set last_wns [setup_wns]
}
# Slew on nets routed far beyond their pins' span. repair_design judges a
# net by its own estimate of the wire between the pins, so it leaves a net
# that routing took round a crowded region: sum_increment[127] of the search
# read 468.2 ps at sign-off on 250 um of wire and 103 vias between pins 86 um
# apart (run 017; 17 pins over the 320 ps limit). Each net with a pin over
# the aim on the extraction is repaired here: a net whose loads lie within
# 10 um of each other, 20 um or more from the driver, gets a buffer midway,
# which halves the wire that each cell drives, and a wider net gets its
# driver one size up, or a buffer at the driver where the driver has no
# larger size. Hold buffers and clock nets are left alone and listed.
#
# In run 022 two misses were left at sign-off: net33907, whose two loads
# stand 0.2 um apart and 132 um from their driver, got only the driver's
# next size (339.5 ps at SS, since only a net with one load was buffered
# midway), and net32386, 13 loads over 45 um, read under the aim of 288 ps
# before the reroute and 320.9 ps after it. So loads that lie together count
# as one, and the aim is 270 ps (84% of the limit).
#
# The midway buffer drives half the wire that the driver drove, and takes
# the driver's size where the driver is a buffer, at least BUFx4, and at
# least low threshold voltage: a BUFx4 in RVT, put midway on the net of a
# BUFx8 in LVT, took 184.0 ps on 25.2 fF (run 023).
set slew_aim_ps 270.0
set approved_cells [approved_cells]
# the drive strength in an ASAP7 cell name: xp33 is 0.33, x1p5 1.5, x12f 12
proc drive_of {name} {
  if {![regexp {^([A-Za-z0-9]*?)x(p?)([0-9]+)(p[0-9]+)?(f?)_(ASAP7_.*)$} $name -> family point whole fraction suffix kit]} {
    return {}
  }
  set value [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
  if {$fraction ne ""} {
    set value [expr {$value + double("0.[string range $fraction 1 end]")}]
  }
  return [list $family $value $suffix $kit]
}
proc next_size {master} {
  set own [drive_of $master]
  if {$own eq ""} {
    return {}
  }
  lassign $own family value suffix kit
  set best {}
  set best_value 1e9
  foreach name [dict keys $::approved_cells] {
    set other [drive_of $name]
    if {$other eq ""} continue
    lassign $other other_family other_value other_suffix other_kit
    if {$other_family ne $family || $other_kit ne $kit || $other_suffix ne $suffix} continue
    if {$other_value > $value && $other_value < $best_value} {
      set best $name
      set best_value $other_value
    }
  }
  return $best
}
proc slew_buffer_master {driver} {
  set own [drive_of $driver]
  if {[string match BUFx* $driver] && [lindex $own 1] >= 4} {
    set name [string map {_75t_R _75t_L} $driver]
  } else {
    set name BUFx4_ASAP7_75t_L
  }
  if {![dict exists $::approved_cells $name]} {
    error "slew buffer $name for a $driver driver is not an approved cell"
  }
  return $name
}
# A buffer driving the given loads of a net, placed at (x, y) in database
# units, by the resizer. Drivers are swapped one size up on the database
# itself: the resizer's replace_cell stopped on the extracted database with
# an inconsistent parasitics state (EST-0104, trial on run 018's routed
# database).
proc slew_buffer {net loads x y master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[catch {insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slewbuf_[incr ::slew_buffers]} message]} {
    lappend ::slew_left "[$net getName] ($message)"
    return
  }
  incr ::slew_repaired
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
# A driver goes one size up once in the stage: on the wide nets of 13 and 15
# loads, BUFx8 to BUFx10, BUFx12 and BUFx24 in turn read 308.2, 306.2 and
# 305.0 ps, since their wire's resistance holds the slew at the far loads,
# and the larger input loaded the path before them (setup 24.6 to 21.6 ps,
# trial on run 022's database).
set swapped_drivers {}
# The loads of a net in groups whose pins lie within 10 um of another pin of
# the group, and the group farthest from the driver at (x0, y0) in database
# units: its pins, centre and distance in um, or nothing if it stands under
# 20 um away. A driver that is already one size up, or has no larger size,
# hands that group to a buffer: net32386 (13 loads, two groups 27 and 60 um
# from a BUFx8 in SLVT, the far one across a path-stack RAM) read 321.3 ps at
# sign-off after its driver went one size up, since the wire's resistance
# holds the slew at the far group (run 024). A group may hold every load: the
# eight loads of net34012 lie in a chain 11 um long, 94 um from their BUFx8,
# and read 409.7 ps with the driver one size up (run 029).
proc farthest_group {loads x0 y0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y]
  }
  set count [llength $points]
  set group_of {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group_of $i
  }
  # single linkage: merge the groups of every two pins within 10 um
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $i] xi yi
      lassign [lindex $points $j] xj yj
      if {(abs($xi - $xj) + abs($yi - $yj)) / double($dbu) > 10} continue
      set from [lindex $group_of $j]
      set to [lindex $group_of $i]
      if {$from == $to} continue
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $group_of $k] == $from} {
          lset group_of $k $to
        }
      }
    }
  }
  set best {}
  set best_span 0
  foreach id [lsort -unique -integer $group_of] {
    set members {}
    set xs {}
    set ys {}
    for {set k 0} {$k < $count} {incr k} {
      if {[lindex $group_of $k] != $id} continue
      lappend members [lindex $loads $k]
      lappend xs [lindex $points $k 0]
      lappend ys [lindex $points $k 1]
    }
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$span > $best_span} {
      set best [list $members $x1 $y1 $span]
      set best_span $span
    }
  }
  if {$best_span < 20} {
    return {}
  }
  return $best
}
# One pass over the nets with a pin over the aim, read with the test pins
# free; source names the estimate of the reading after it, label the pass.
proc repair_slew {label {source placement}} {
  global block dbu slew_aim_ps test_pins slew_repaired slew_left
  set slew_repaired 0
  set slew_left {}
  unset_case_analysis $test_pins
  set swaps {}
  dict for {name found} [slew_nets $slew_aim_ps] {
    set slew [lindex $found 0]
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      lappend slew_left "$name (no driving cell)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] ok x0 y0
    # A hold buffer keeps its size, so its farthest group of loads gets a
    # buffer midway. In run 030 the nets of two HB4xp67 with several loads
    # read 445.7 and 488.2 ps on the guides and were left.
    if {[string match HB* $master] && [llength $loads] > 1} {
      set far [farthest_group $loads $x0 $y0]
      if {$far eq ""} {
        lappend slew_left "$name (hold buffer $master)"
        continue
      }
      lassign $far group x1 y1 span
      set buffer [slew_buffer_master $master]
      slew_buffer $net $group [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}] $buffer
      puts [format "%s: %.1f ps, hold buffer %s to %d loads: %s midway to the %d loads %.1f um away" $name $slew \
        $master [llength $loads] $buffer [llength $group] $span]
      continue
    }
    # loads that lie together, within 10 um: their centre, and its distance
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set cluster [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$cluster <= 10} {
      set x1 [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
      set y1 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
      set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$span >= 20 || ([string match HB* $master] && [llength $loads] == 1)} {
        set buffer [slew_buffer_master $master]
        slew_buffer $net $loads [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}] $buffer
        puts [format "%s: %.1f ps, %s to %d loads %.1f um away: %s midway" $name $slew $master [llength $loads] $span $buffer]
        continue
      }
    }
    set bigger [next_size $master]
    if {[dict exists $::swapped_drivers [$inst getName]] || $bigger eq ""} {
      # the farthest group of loads gets a buffer of its own, midway
      set far [farthest_group $loads $x0 $y0]
      if {$far ne ""} {
        lassign $far group x1 y1 span
        set buffer [slew_buffer_master $master]
        slew_buffer $net $group [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}] $buffer
        puts [format "%s: %.1f ps, %s to %d loads: %s midway to the %d loads %.1f um away" $name $slew $master \
          [llength $loads] $buffer [llength $group] $span]
        continue
      }
    }
    if {[dict exists $::swapped_drivers [$inst getName]]} {
      lappend slew_left "$name (driver already one size up)"
    } elseif {$bigger ne ""} {
      lappend swaps [list $name $inst $master $bigger $slew [llength $loads]]
    } else {
      set buffer [slew_buffer_master $master]
      slew_buffer $net $loads $x0 $y0 $buffer
      puts [format "%s: %.1f ps, %d loads: %s has no larger size, %s at the driver" $name $slew [llength $loads] $master $buffer]
    }
  }
  # Drivers are swapped after every buffer is in: after a swap on the
  # database the resizer finds its parasitics inconsistent, and 11 of the 24
  # buffers that came after swaps stopped there (EST-0104, run 019).
  foreach swap $swaps {
    lassign $swap name inst master bigger slew count
    if {![$inst swapMaster [[ord::get_db] findMaster $bigger]]} {
      lappend slew_left "$name (no swap to $bigger)"
      continue
    }
    puts [format "%s: %.1f ps, %d loads: %s to %s" $name $slew $count $master $bigger]
    dict set ::swapped_drivers [$inst getName] 1
    incr slew_repaired
  }
  set_case_analysis 0 $test_pins
  read_extracted $source
  # timing brought up to date first: read straight after the new cells,
  # a load pin behind a new buffer kept the slew it had before the buffer
  # (424.2 ps on sum_increment[127]/D, 52.1 ps once timed; run 018)
  setup_wns
  unset_case_analysis $test_pins
  set left_over {}
  dict for {name found} [slew_nets 320.0] {
    lappend left_over [format "%s %.1f ps" $name [lindex $found 0]]
  }
  set_case_analysis 0 $test_pins
  puts "slew ($label): $slew_repaired nets repaired, [llength $slew_left] left ([join $slew_left {, }]); [llength $left_over] nets with a pin over 320 ps on the estimate ([join $left_over {, }])"
}
repair_slew "after setup repair"
puts "after slew repair: setup WNS [setup_wns] ps"

# Hold repair, then setup with the new cells in. A hold buffer that breaks
# setup is taken out again and the net that it was put on is closed to the
# next round, which must then delay the paths nearer their registers: the
# repair's own setup guard let a delay cell onto the fan-out of
# m_axis_llr_tready (-53.3 ps at sign-off, run 007).
proc new_cells {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
#
# The repair ends at its margin on its own reading of the nets it changed;
# read again, with those nets estimated and every other one extracted, the
# same database read 5 ps less, and the reroute took 2 ps more: the repair
# read +6.0 ps, the reading after it +1.1 ps and the extraction after the
# reroute -0.9 ps, on an input of the matched-filter RAM (run 022). So the
# repair aims at 10 ps, and a round whose reading stays under 6 ps is
# followed by another: run 024's reading on the guides after the stage's
# global route was +4.2 ps, and the extraction after the reroute +0.5 ps.
# The next round's margin grows by what the reading missed the aim by, and
# 2 ps more, up to 20 ps: at the same margin the resizer reads its own
# margin met and adds nothing, and three rounds read +4.2 ps alike (run 025).
set hold_margin_ps 10
set hold_aim_ps 6
proc repair_hold {label {source placement}} {
  global test_pins hold_margin_ps hold_aim_ps
  set closed_nets {}
  set margin $hold_margin_ps
  for {set round 1} {$round <= 3} {incr round} {
    set before_hold [snapshot]
    unset_case_analysis $test_pins
    try_repair repair_timing -hold -hold_margin $margin -setup_margin 20
    set_case_analysis 0 $test_pins
    read_extracted $source
    set breaking {}
    foreach inst [new_cells $before_hold] {
      set output [get_pins -quiet [$inst getName]/Y]
      if {$output eq ""} continue
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < 5} {
        lappend breaking $inst
      }
    }
    set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
    puts "hold round $round ($label): margin $margin ps, setup WNS [setup_wns] ps, hold WNS $hold_wns ps, [llength $breaking] hold cells below 5 ps of setup slack"
    if {[llength $breaking] == 0 && $hold_wns >= $hold_aim_ps} break
    if {$hold_wns < $hold_aim_ps} {
      set margin [expr {min(20, $margin + ceil($hold_aim_ps - $hold_wns) + 2)}]
    }
    foreach inst $breaking {
      lappend closed_nets [[remove_buffer $inst] getName]
    }
    foreach name $closed_nets {
      set_dont_touch [get_nets $name]
    }
    read_extracted $source
  }
  foreach name $closed_nets {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      unset_dont_touch $net
    }
  }
  puts "after hold repair ($label): setup WNS [setup_wns] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, [llength $closed_nets] nets closed to hold cells"
}
repair_hold "on the extraction"
# The hold cells' own nets, which the slew pass above never saw: hold40465
# (HB4xp67) drove one load 24.5 um away across a path-stack RAM and read
# 333.2 ps at sign-off (run 023). Where the placement estimate hides such a
# net, the guides' reading after the global route below finds it (the same
# net at 424.4 ps, in a trial on run 022's database).
repair_slew "after hold repair"
puts "after the repairs: setup WNS [setup_wns] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
elapsed repairs

# Output ports, after the last reading of the extraction, whose net names
# they change. The placement stage's port buffers left the port's name on
# the driver's net, which the netlist writers then take for the port itself:
# the buffer's input and output met at the port (sign-off's structure check:
# 14 loops and 14 nets with two drivers, run 006). Each port's net takes the
# port's name here, and the driver's net another. A port that a logic gate
# drives gets a buffer at the port as well (port_buffers: s_axil_bvalid and
# s_axil_rvalid, run 006); a register or buffer alone on the port needs none.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ports_renamed 0
set ports_buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set tag [string map {[ _ ] {}} $port]
  if {[$net getName] ne $port} {
    set holder [$block findNet $port]
    if {$holder ne "NULL"} {
      $holder rename output_drive_$tag
    }
    $net rename $port
    incr ports_renamed
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  foreach pattern {BUF* INV* DFF* SDF* TIE*} {
    if {[string match $pattern $master]} {
      set master ""
    }
  }
  if {$master eq ""} continue
  set drive_net [odb::dbNet_create $block output_drive_$tag]
  set moved_iterms [$net getITerms]
  foreach iterm $moved_iterms {
    $iterm disconnect
    $iterm connect $drive_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master output_buffer_$tag]
  [$buffer findITerm A] connect $drive_net
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "output port $port: buffer after $master"
  incr ports_buffered
}
puts "$ports_renamed output port nets renamed, $ports_buffered output ports buffered"

# Only new and resized cells move while the placement is made legal.
proc legalise_changed {before} {
  set changed {}
  set block [ord::get_db_block]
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
  return $changed
}
set changed [legalise_changed $before]

# Every signal net loses its wires and is routed again along its guides,
# which the global router has renewed only for the nets that the repairs
# changed. Routing again only the nets on and beside the changed cells
# stopped three times on pins of untouched scan flops left without an access
# point (DRT-1231), and then stalled at 7,227 violations (run 005). Fresh
# guides for every net routed clean, but the new routes took back the
# repairs: setup -57.8 to -48.4 ps and hold -1.5 to -9.5 ps on run 005's
# database.
global_route -end_incremental
elapsed eco_groute

# Setup, hold and slew read again with the changed nets on their new
# guides, and repaired on that reading while it misses an aim, in up to two
# rounds, each routed again by the global router. Run 023 read +25.6 ps
# before its reroute on the placement estimate and -24.3 ps at sign-off,
# on a net that the estimate put across a RAM in a straight line.
read_extracted global_routing
puts "after global route: setup WNS [setup_wns] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
set guard_setup_ps 20
for {set round 1} {$round <= 2} {incr round} {
  unset_case_analysis $test_pins
  set slew_over [dict size [slew_nets $slew_aim_ps]]
  set_case_analysis 0 $test_pins
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "guides round $round: setup WNS [setup_wns] ps, hold WNS $hold_wns ps, $slew_over nets with a pin over $slew_aim_ps ps"
  if {[setup_wns] >= $guard_setup_ps && $hold_wns >= $hold_aim_ps && $slew_over == 0} break
  set before_round [snapshot]
  global_route -start_incremental
  if {[setup_wns] < $guard_setup_ps} {
    try_repair repair_timing -setup -setup_margin 30 -max_iterations 10 -skip_buffer_removal
    read_extracted global_routing
  }
  if {$slew_over > 0} {
    repair_slew "guides round $round" global_routing
  }
  if {[sta::format_time [sta::worst_slack_cmd min] 1] < $hold_aim_ps} {
    repair_hold "guides round $round" global_routing
  }
  set changed [concat $changed [legalise_changed $before_round]]
  global_route -end_incremental
  read_extracted global_routing
}
puts "after the guides' rounds: setup WNS [setup_wns] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
elapsed guides
set after [snapshot]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[llength $changed] cells new or resized, $moved changed or moved, $rerouted nets routed again"
global_connect
elapsed eco_wires

set route_args [list -verbose 1 \
  -output_drc $report_dir/9_eco.drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $report_dir/9_eco.antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr rounds
}
elapsed eco_route

save_stage 9_eco
extract_stage 9_eco
read_constraints_again
report_stage 9_eco
elapsed reports
