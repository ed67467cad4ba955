# Clock insertion at the registers on port paths against their clock's mean
source flow/lib/open.tcl
set_thread_count 2

set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build_dir/6_cts.odb"}]
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : $flow_sdc}]
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set table [expr {[info exists ::env(SKEW_TABLE)] ? $::env(SKEW_TABLE) : "build/rcfit/port_clock_skew.tsv"}]

# Sign-off holds the port registers' skew on the finished database. This
# report gives the flow the same view at the tree stage, with the count
# beyond 30 ps of the mean as a guide, not a bar.
set skew_bar 30.0

if {![file exists $database]} {
  puts "port_clock_skew: no database $database"
  exit 1
}
read_libraries slow
read_db $database
apply_platform
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
  apply_layers
}
read_sdc $sdc
set test_pins [get_ports -quiet {scan_en test_mode}]
if {[llength $test_pins] > 0} {
  set_case_analysis 0 $test_pins
}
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

set failed 0

# registers and their clock pins, by clock
set flops {}
set clock_pins {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict lappend flops $name [$inst getName]
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins $name [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
}

# Port paths are found as timed paths, so that case analysis holds: with
# test_mode at 0 the reset bypass reaches no register. Each register from an
# input shows with the port of its worst path only.
set path_limit 100000
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set test_ports [lmap pin $test_pins {get_full_name $pin}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports $test_ports]} {
    lappend inputs $port
  }
}

# The paths of one search are gone after the next, so each is read at once.
set port_registers {}
proc read_paths {paths register_side port_side} {
  if {[llength $paths] >= $::path_limit} {
    puts "port_clock_skew: $::path_limit port paths or more, which were not all followed"
    exit 1
  }
  foreach path $paths {
    set pin [get_property $path $register_side]
    if {[string first / [get_full_name $pin]] < 0} continue
    dict lappend ::port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] [get_full_name [get_property $path $port_side]]
  }
}
read_paths [find_timing_paths -from $inputs -path_delay max -group_path_count $path_limit -endpoint_path_count 1] \
  endpoint startpoint
read_paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $path_limit \
  -endpoint_path_count $path_limit -unique_paths_to_endpoint] startpoint endpoint

# insertion midway between early and late arrival of the rising edge
proc insertion {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - [$clock time rise]}]
}

file mkdir [file dirname $table]
set handle [open $table w]
puts $handle [join {clock register insertion_ps offset_ps ports} \t]
puts "database $database, $parasitics, slow corner, mode func"
set means {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![dict exists $flops $name]} continue
  set total 0.0
  set count 0
  set insertions {}
  foreach register [dict get $flops $name] {
    set value [insertion [dict get $clock_pins $name $register] $clock]
    if {$value eq ""} {
      puts "port_clock_skew: $name has no arrival at $register"
      set failed 1
      continue
    }
    dict set insertions $register $value
    set total [expr {$total + $value}]
    incr count
  }
  set mean [expr {$total / $count}]
  dict set means $name $mean

  set offsets {}
  foreach register [dict keys $port_registers] {
    if {![dict exists $insertions $register]} continue
    set offset [expr {[dict get $insertions $register] - $mean}]
    lappend offsets [list $register $offset]
    set ports [lsort -unique [dict get $port_registers $register]]
    puts $handle [join [list $name $register [format %.1f [dict get $insertions $register]] [format %.1f $offset] [join $ports ,]] \t]
  }
  set offsets [lsort -real -decreasing -index 1 [lmap entry $offsets {list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]]
  puts [format "%s: mean insertion %.1f ps over %d registers; %d registers on port paths" $name $mean $count [llength $offsets]]
  foreach entry [lrange $offsets 0 9] {
    lassign $entry register size offset
    set ports [lsort -unique [dict get $port_registers $register]]
    if {[llength $ports] > 3} {
      set ports [linsert [lrange $ports 0 2] end "[expr {[llength $ports] - 3}] more"]
    }
    puts [format "  %+7.1f ps  %s (%s)" $offset $register [join $ports ", "]]
  }
  if {[llength $offsets] == 0} {
    puts "port_clock_skew: $name has no register on a port path"
    set failed 1
    continue
  }
  set worst [lindex $offsets 0]
  set outside 0
  foreach entry $offsets {
    if {[lindex $entry 1] > $skew_bar} {
      incr outside
    }
  }
  puts [format "%s: %d of %d port registers beyond %.0f ps of the mean, worst %+.1f ps at %s" \
    $name $outside [llength $offsets] $skew_bar [lindex $worst 2] [lindex $worst 0]]
}
close $handle

# no bar on these
if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
  puts [format "axi_clk mean insertion less core_clk's: %+.1f ps" [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $clock_pins $name [$inst getName]] || ![dict exists $means $name]} continue
    set value [insertion [dict get $clock_pins $name [$inst getName]] $clock]
    if {$value eq ""} {
      puts "port_clock_skew: no clock arrival at [$inst getName]"
      set failed 1
      continue
    }
    puts [format "macro %s: insertion %.1f ps, %+.1f ps against the %s register mean" [$inst getName] $value [expr {$value - [dict get $means $name]}] $name]
  }
}
puts "port registers written to $table"
exit $failed
