source flow/lib/open.tcl
set ::clock_tree_built 1
# The threshold-voltage stage: the last misses on the routed database of the
# ECO stage, mended by swapping cells between the kit's three flavours of
# one cell (R, L, SL), which share their layout, pins and footprint. No cell
# moves and no wire changes, so the ECO stage's extraction stays the wires'
# parasitics, and each reading here is on the wires that sign-off extracts.
#
# The ECO stage routes every signal net again, and a net that none of its
# readings put over an aim can come out of that reroute longer: in run 025
# srch_mf_data[46], driven by an OAI21x1 in RVT, read 349.1 ps of slew at
# SS at sign-off after the reroute took it round the east matched-filter
# RAM; the kit's tables give that cell in SLVT about 0.69 times the RVT
# transition at such loads. Run 024 met hold at FF by 0.5 ps after the same
# reroute.
# VT_FROM names another routed stage with its extraction, for a trial.
set from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "9_eco"}]
set out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "10_vt"}]
open_stage $from {slow fast}
if {[file exists flow/$design/layers.tcl]} {
  source flow/$design/layers.tcl
}
set block [ord::get_db_block]
source flow/lib/readings.tcl

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

# The wires' parasitics, read again after each round of swaps, so that no
# reading rests on what the timer kept of a net across a swap.
proc read_wires {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::from.spef
  }
}
read_wires
read_constraints_again
set test_pins [get_ports {scan_en test_mode}]
# scan_en is held constant in every sign-off mode: at 0 in mode func, at 1 in
# mode shift, so no mode times a hold path from it
set_false_path -hold -from [get_ports scan_en]

proc setup_wns {} {
  return [sta::format_time [sta::worst_slack_cmd max] 1]
}
proc hold_wns {} {
  unset_case_analysis $::test_pins
  set wns [sta::format_time [sta::worst_slack_cmd min] 1]
  set_case_analysis 0 $::test_pins
  return $wns
}
proc slew_over {aim} {
  unset_case_analysis $::test_pins
  set nets [slew_nets $aim]
  set_case_analysis 0 $::test_pins
  return $nets
}
proc summary {label} {
  set over [slew_over 320.0]
  puts "$label: setup WNS [setup_wns] ps, hold WNS [hold_wns] ps, [dict size $over] nets with a pin over 320 ps"
}

set approved_cells [approved_cells]

# The same cell one flavour faster (step 1) or slower (step -1), or nothing.
set flavours {R L SL}
proc other_flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return {}
  }
  set name $stem[lindex $::flavours $index]
  if {![dict exists $::approved_cells $name]} {
    return {}
  }
  return $name
}
# Logic cells only: registers, clock gates and the clock tree keep the
# flavour that the tree and the hold repair were built with.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pattern {DFF* SDF* ICG* DHL* DLL* TIE* FILL* TAP* DECAP*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set swaps 0
proc swap {inst step why} {
  set master [[$inst getMaster] getName]
  set other [other_flavour $master $step]
  if {$other eq "" || ![swappable $inst]} {
    return 0
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $other]]} {
    puts "[$inst getName]: no swap from $master to $other"
    return 0
  }
  puts "[$inst getName]: $master to $other ($why)"
  incr ::swaps
  return 1
}
# The instances that drive the pins of a timing path, from the endpoint back,
# the path's start register left out: pairs of database and timer instance.
proc path_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  for {set k [expr {[llength $points] - 1}]} {$k > 0} {incr k -1} {
    set pin [get_property [lindex $points $k] pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && $inst ne ""} {
      lappend cells [list $inst $cell]
    }
  }
  return $cells
}
summary "routed database of the ECO stage"

# Slew: a net with a pin over 300 ps gets its driver one flavour faster, in
# up to two rounds. The aim leaves 20 ps under the 320 ps limit for what
# sign-off's extraction of the same wires differs by (none in run 024's
# setup and hold).
set slew_aim_ps 300.0
for {set round 1} {$round <= 2} {incr round} {
  set done 0
  set left {}
  dict for {name found} [slew_over $slew_aim_ps] {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [swap $driver 1 [format "slew %.1f ps on %s" [lindex $found 0] $name]]} {
      incr done
    } else {
      lappend left [format "%s %.1f ps" $name [lindex $found 0]]
    }
  }
  puts "slew round $round: $done drivers one flavour faster, [llength $left] nets left ([join $left {, }])"
  if {$done == 0} break
  read_wires
}
elapsed slew

# Setup in the functional mode: every logic cell on a path under 5 ps goes one
# flavour faster, in up to four rounds.
set setup_aim_ps 5.0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_aim_ps]
  if {[llength $ends] == 0} break
  set chosen {}
  foreach path_end $ends {
    foreach pair [path_cells $path_end] {
      set inst [lindex $pair 0]
      dict set chosen [$inst getName] $inst
    }
  }
  set done 0
  dict for {name inst} $chosen {
    incr done [swap $inst 1 "setup"]
  }
  puts "setup round $round: [llength $ends] endpoints under $setup_aim_ps ps, $done cells one flavour faster"
  if {$done == 0} break
  read_wires
  puts "setup round $round: setup WNS [setup_wns] ps"
}
elapsed setup

# Hold with the test pins free, so that the shift paths count: on each path
# under 2 ps, up to three logic cells nearest its endpoint go one flavour
# slower, each only where its pins have 30 ps or more of setup slack and its
# loads' slew stays under 240 ps, in up to four rounds.
set hold_aim_ps 2.0
set setup_guard_ps 30.0
# A flavour slower gives about 1.25 times the transition (the kit's SS tables),
# so a cell whose loads see more than 240 ps keeps its flavour.
set slew_guard_ps 240.0
proc setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc load_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
for {set round 1} {$round <= 4} {incr round} {
  unset_case_analysis $test_pins
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_aim_ps]

  # Every path's cells are read before the first slack or slew query. Such a
  # query updates the timing and leaves the other path ends dangling, and
  # OpenSTA aborted in Path::prevArc on the next one (run 034).
  set end_cells [lmap path_end $ends {path_cells $path_end}]
  set chosen {}
  foreach cells $end_cells {
    set taken 0
    foreach pair $cells {
      lassign $pair inst cell
      if {$taken >= 3} break
      if {[dict exists $chosen [$inst getName]]} {
        incr taken
        continue
      }
      if {[other_flavour [[$inst getMaster] getName] -1] eq "" || ![swappable $inst]} continue
      if {[setup_slack $cell] < $setup_guard_ps || [load_slew $cell] > $slew_guard_ps} continue
      dict set chosen [$inst getName] $inst
      incr taken
    }
  }
  set_case_analysis 0 $test_pins
  if {[llength $ends] == 0} break
  set done 0
  dict for {name inst} $chosen {
    incr done [swap $inst -1 "hold"]
  }
  puts "hold round $round: [llength $ends] endpoints under $hold_aim_ps ps, $done cells one flavour slower"
  if {$done == 0} break
  read_wires
  puts "hold round $round: setup WNS [setup_wns] ps, hold WNS [hold_wns] ps"
}
elapsed hold

summary "after $swaps swaps"
save_stage $out
report_stage $out
elapsed reports
