# Clock pin slew at one corner: the register and macro clock pins with the
# largest transition, with their clock net's driver, load count and spread.
# A report for reading a stage's tree, not a bar: sign-off holds clock pin
# slew on the finished database.
#
#   CLOCK_DB      database (default build/jmd/6_cts.odb)
#   CLOCK_SPEF    parasitics to read (default: the stage's estimate)
#   CLOCK_CORNER  slow, typical or fast (default typical)
#   CLOCK_COUNT   pins listed (default 20)
source flow/lib/open.tcl
set_thread_count 2

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [env_or CLOCK_DB "$build_dir/6_cts.odb"]
set spef [env_or CLOCK_SPEF ""]
set corner [env_or CLOCK_CORNER typical]
set count [env_or CLOCK_COUNT 20]

if {![file exists $database]} {
  puts "clock_pin_slew: no database $database"
  exit 1
}
if {$spef ne "" && ![file exists $spef]} {
  puts "clock_pin_slew: no parasitics $spef"
  exit 1
}
read_libraries $corner
read_db $database
apply_platform
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
  apply_layers
}
read_sdc $flow_sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# routed wire of a net in um, 0 when it has none. The wire's own length call
# returns a pointer in this build's Tcl binding, so the segments are summed.
set decoder [odb::dbWireDecoder]
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set last {}
  $::decoder begin $wire
  while {1} {
    set opcode [$::decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$::decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "clock_pin_slew: no slew at [get_full_name $pin]"
    exit 1
  }
  lappend pins [list [get_full_name $pin] $slew]
}
if {[llength $pins] == 0} {
  puts "clock_pin_slew: no register clock pins"
  exit 1
}
set pins [lsort -real -decreasing -index 1 $pins]
puts "database $database, $parasitics, corner $corner, [llength $pins] clock pins"
foreach entry [lrange $pins 0 [expr {$count - 1}]] {
  lassign $entry name slew
  set dbpin [sta::sta_to_db_pin [get_pins $name]]
  set net [$dbpin getNet]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs [expr {$x / 1000.0}]
      lappend ys [expr {$y / 1000.0}]
    }
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  set spread [format "%.1f x %.1f um" \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  puts [format "%7.1f ps  %s  net %s, driver %s, %d loads over %s, %.1f um routed" \
    $slew $name [$net getName] $driver $loads $spread [wire_um $net]]
}
exit 0
