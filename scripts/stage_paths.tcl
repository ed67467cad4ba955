# Setup slack of every endpoint and the expanded worst paths of one stage's
# reading, for scripts/stage_paths.py to compare with another reading
source flow/lib/open.tcl
set_thread_count [expr {[info exists ::env(PATHS_THREADS)] ? $::env(PATHS_THREADS) : 3}]

proc fail {text} {
  puts "FAIL stage_paths: $text"
  exit 1
}

foreach name {PATHS_STAGE PATHS_PARASITICS PATHS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set stage $::env(PATHS_STAGE)
set parasitics $::env(PATHS_PARASITICS)
set out $::env(PATHS_OUT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]
set list_file [expr {[info exists ::env(PATHS_LIST)] ? $::env(PATHS_LIST) : ""}]

if {![file exists $build_dir/$stage.odb]} {
  fail "no database $build_dir/$stage.odb"
}
if {$parasitics ni {placement global_route global_routing guides} && ![file exists $parasitics]} {
  fail "no parasitics $parasitics"
}
if {$list_file ne "" && ![file exists $list_file]} {
  fail "no path list $list_file"
}
file mkdir $out

# Before the tree the clocks stay ideal, as in the placement stage.
set tree [expr {$stage ne "5_place"}]
if {$tree} {
  set ::clock_tree_built 1
}
open_stage $stage {slow fast}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# parasitics as the stage reads them
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
    estimate_parasitics -global_routing
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  guides {
    source flow/lib/groute_density.tcl
    estimate_from_guides $out/estimate {slow fast}
  }
  default {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics
    }
  }
}

# every endpoint's worst path
set handle [open $out/endpoints.tsv w]
puts $handle [join {endpoint slack_ps startpoint start_port} \t]
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_property $path_end startpoint]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $handle [join [list $end [format %.3f $slack] [get_full_name $start] [$start is_top_level_port]] \t]
  lappend ends [list $slack $end $start]
}
close $handle
puts [format "%s %s: setup WNS %.1f ps over %d endpoints" $stage $parasitics \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [llength $ends]]

# paths to expand, from the list or this reading's worst endpoints
set pairs {}
if {$list_file ne ""} {
  set list_handle [open $list_file]
  while {[gets $list_handle line] >= 0} {
    lassign [split $line \t] start_name end_name
    if {$start_name eq "" || [string match #* $start_name]} continue
    lappend pairs $start_name $end_name
  }
  close $list_handle
} else {
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
    lassign $item slack end start
    lappend pairs [get_full_name $start] $end
  }
}

# The start is given by its register or its port, since a register's data
# output is no start for -from.
proc start_objects {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin is_top_level_port]} {
    return [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "NULL"} {
    return {}
  }
  return [get_cells [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
}

set handle [open $out/paths.rpt w]
set nets {}
set missing 0
foreach {start_name end_name} $pairs {
  set from [start_objects $start_name]
  set to [sta::find_pin $end_name]
  if {$from eq "" || $to eq "NULL"} {
    puts $handle "### $start_name\t$end_name\tmissing"
    incr missing
    continue
  }
  puts $handle "### $start_name\t$end_name"
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {input_pins slew cap} -digits 3
  puts $handle [sta::redirect_string_end]

  # the nets along the data path
  foreach path_end [find_timing_paths -path_delay max -from $from -to $to] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
}
close $handle

# Wire and pin capacitance of those nets, with their routed length and vias
# where the database holds wires.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set handle [open $out/nets.tsv w]
puts $handle [join {net wire_ff pin_ff routed_um vias} \t]
dict for {name net} $nets {
  set wire_cap [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
  set pin_cap [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]
  set routed ""
  set vias ""
  # the database keeps a bus bit's brackets escaped
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    set length 0
    set vias 0
    set last {}
    $decoder begin [$db_net getWire]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last {}
      }
    }
    set routed [format %.2f [expr {double($length) / $dbu}]]
  }
  puts $handle [join [list $name [format %.3f $wire_cap] [format %.3f $pin_cap] $routed $vias] \t]
}
close $handle

# clock arrival at each register, midway between early and late, as the
# port budgets take it
set handle [open $out/sinks.tsv w]
puts $handle [join {clock pin slow_ps} \t]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      puts $handle [join [list $clock [get_full_name $pin] [format %.3f [expr {[dict get $corners slow] * 1e12}]]] \t]
    }
  }
}
close $handle

puts "stage_paths: [expr {[llength $pairs] / 2}] paths ($missing missing), [dict size $nets] nets, written to $out"
if {$missing > 0 && $list_file ne ""} {
  fail "$missing listed paths have no start or end in $stage"
}
