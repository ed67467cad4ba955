source flow/lib/open.tcl
open_stage 4_pdn slow
set block [ord::get_db_block]

# step times in the log
set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

# setup checks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
set handle [open $report_dir/5_place.check_setup.txt w]
puts -nonewline $handle $setup_report
close $handle
if {$setup_report ne ""} {
  puts $setup_report
  error "check_setup found unconstrained or unclocked paths"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
if {$unconnected ne ""} {
  error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

# ABC buffers its high-fanout nets as chains of BUFx2 before anything is
# placed, which cost 550 ps on the search's merge selects. They are removed
# here and the nets are buffered again from the placement. Buffers that drive
# an output port stay; input ports get their buffers after placement.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

# The scan enable and the shared scan-in tie each reach every scan flop. The
# flops come off both nets during global placement, because the placer's
# timing-driven repair estimated their parasitics again after every change it
# made and stalled for over 16 minutes. They would also pull every flop
# towards the two drivers.
set scan_pins {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend scan_pins $iterm $net
      $iterm disconnect
    }
  }
  if {$net ne "NULL" && [lsearch -exact $tie_nets [$net getName]] < 0} {
    lappend tie_nets [$net getName]
  }
}

# Timing is driven by the functional mode, where the test pins are held at 0.
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins

# global placement
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.66}]
global_placement -timing_driven -density $density -pad_left $::cell_padding -pad_right $::cell_padding
elapsed global_placement

# Synthesis left one tie cell of each kind for all the constants in the
# block, and its net spans the die. Each constant pin gets its own tie next to
# it. This runs while the scan inputs are off their tie, whose net must then
# be dont_touch, or the command takes the idle tie away.
set_dont_touch [get_nets $tie_nets]
repair_tie_fanout -separation 0 [get_lib_pins */${tie_low_cell}/L]
repair_tie_fanout -separation 0 [get_lib_pins */${tie_high_cell}/H]

# The scan enables go back on their net and the chains are stitched from the
# placed flops. The shared scan-in tie then drives nothing and goes.
foreach {iterm net} $scan_pins {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    $iterm connect $net
  }
}
source flow/lib/stitch.tcl
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chains [stitch_chains $scan_flops {0 1 2 3 4 5 6} 7]
foreach name $tie_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
set handle [open $report_dir/5_place.chains.txt w]
puts $handle [join $chains \n]
close $handle
puts [join $chains \n]
elapsed scan_chains

# Every input port that has loads drives one buffer, placed at the port. 27
# inputs reached logic directly in run 004, where synthesis had left no
# buffer. The test pins are free here, since buffer_ports passes over inputs
# under case analysis; the clocks get their trees later.
unset_case_analysis $test_pins
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 $test_pins

# An output port whose driver also feeds logic inside, or whose driver is a
# logic gate, gets a buffer of its own at the port. Three registers drove
# their ports and logic in run 005, and two ports met a NOR2 in run 006. The
# port's net keeps the port's name and the driver's net takes another: left
# the other way round, the netlist writers took the driver's net for the port
# and joined each buffer's input and output there (14 loops, run 006).
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver ""
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    } elseif {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$driver eq "" || [string match TIE* [$driver getName]]} continue
  set gate 1
  foreach pattern {BUF* INV* DFF* SDF*} {
    if {[string match $pattern [$driver getName]]} {
      set gate 0
    }
  }
  if {!$shared && !$gate} continue
  set port [$bterm getName]
  set tag [string map {[ _ ] {}} $port]
  $net rename output_drive_$tag
  set port_net [odb::dbNet_create $block $port]
  set buffer [odb::dbInst_create $block $port_buffer_master output_buffer_$tag]
  [$buffer findITerm A] connect $net
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr output_buffers
}
puts "$output_buffers output ports buffered"
elapsed port_buffers

# High-fanout nets get balanced trees split by location here, because
# repair_design chains such a net for slew and estimates its parasitics again
# for every buffer, which took minutes a net. Clock nets wait for the clock
# tree.
source flow/lib/fanout.tcl
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] <= 64} continue
  set clock 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      set clock 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set clock 1
    }
  }
  if {!$clock && [buffer_tree $net 24] > 0} {
    incr trees
  }
}
global_connect
puts "$trees high-fanout nets buffered"
estimate_parasitics -placement
elapsed fanout_trees
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
  report_stage 5_global
  save_stage 5_global
  exit
}

# Legalisation before repair, so that the repairs and this stage's reading
# see the cells where the later stages keep them. Global placement leaves
# cells centred over the macros; clear_macros moves each to the side where its
# nets are shortest, and the detailed placer legalises them from there.
source flow/lib/macro_clear.tcl
set_placement_padding -global -left $::cell_padding -right $::cell_padding
clear_macros $report_dir/5_place.clear_global.txt
detailed_placement
estimate_parasitics -placement
elapsed legalisation

# The test pins are free for electrical repair, so that their fan-out is
# buffered for shift.
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
estimate_parasitics -placement
elapsed repair_design

# Thirty tries an endpoint took the worst slack from -370 to -10 ps and left
# 73 of 920 failing endpoints. An unbounded run spent most of its time on
# those last few.
repair_timing -setup -setup_margin $repair_aim_ps(5_place) -max_iterations 30
global_connect
elapsed repair_timing

# legalisation of the repairs' cells
clear_macros $report_dir/5_place.clear_repair.txt
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
elapsed detailed_placement

# reports
report_stage 5_place
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $report_dir/5_place.endpoints.rpt

# worst path of each part of the design
set macros [get_cells -filter "ref_name =~ fakeram*"]
source $groups_file
set handle [open $report_dir/5_place.groups.txt w]
set paths_report {}
foreach {name side objects} $groups {
  set path [lindex [find_timing_paths $side $objects -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $handle [format "%-15s no path" $name]
    continue
  }
  puts $handle [format "%-15s %8.1f ps  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  append paths_report "\n$name\n"
  sta::redirect_string_begin
  report_checks $side $objects -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 1
  append paths_report [sta::redirect_string_end]
}
close $handle
set handle [open $report_dir/5_place.groups.rpt w]
puts $handle $paths_report
close $handle
puts [exec cat $report_dir/5_place.groups.txt]

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $report_dir/5_place.summary.txt a]
puts $handle "placed_cells $cells"
puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $report_dir/5_place.summary.txt]

save_stage 5_place
elapsed reports

# Picture of macros and cell density. The offscreen Qt platform needs the
# whole die given as the area, since no window has a size yet.
set ::env(QT_QPA_PLATFORM) offscreen
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 800 \
  -display_option {{Layers/*} false} -display_option {{Heat Maps/Placement Density} true} \
  $report_dir/5_place.png
