source flow/lib/open.tcl
open_stage 5_place {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start [clock seconds]
proc elapsed {step} {
  puts [format "elapsed %-18s %4d s" $step [expr {[clock seconds] - $::start}]]
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, as it does with the clock gates. Their clock pins come off the net here and are hung
# on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Clock gates are cloned until none drives more than 12 flops, each clone
# beside its group and strong enough to drive it without a tree of its own.
# Left whole, a gate with a thousand flops got a subtree four levels deep
# below the gate tree, and latencies at the flops spread from 145 to 620 ps
# at SS. The tree is then built only on the two clock ports' nets, so that
# each gate sits at a leaf and its flops follow one gate delay behind the
# ungated ones.
#
# Groups of 16 on ICGx3 left 79 clock pins over the 60 ps slew limit at TT,
# worst 90 ps on a group of 16 flops and 22.6 fF (run 004). Groups of 12 on
# ICGx5 take the load down by a quarter and the drive up by two thirds.
set gate_group 12
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
source flow/lib/fanout.tcl
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [pin_at $iterm]
  }
  $gate swapMaster $gate_master
  if {[llength $pins] <= $gate_group} continue
  set groups [split_by_location $pins $gate_group]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $gated
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      incr clones
    }
    incr index
    move_group $group $net $clone
  }
}
puts "$clones clock gate clones"

# Each gate's enable now reaches all its clones, so it gets a buffer tree by
# location like the other high-fanout nets.
set enables {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach pin {ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set enables [$net getName] $net
    }
  }
}
set trees 0
dict for {name net} $enables {
  if {[llength [$net getITerms]] > 17 && [buffer_tree $net 16] > 0} {
    incr trees
  }
}
puts "$trees gate enable nets buffered"
detailed_placement
estimate_parasitics -placement
elapsed gate_clones

# Clock buffers in LVT, the flops' own flavour. The builder roots each tree at
# the centre of its sinks, so core_clk runs from the south pin to mid-die
# before it branches.
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm axi_clk] getNet]]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -clk_nets [lmap net $port_nets {$net getName}] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
elapsed clock_tree

# Registers that no clock gate drives sit on the leaf nets beside the gates,
# so they ran a gate delay ahead of the gated ones: 33 of 220 core_clk port
# registers lay 39 to 59 ps ahead of the mean insertion at SS (run 004). On
# each core_clk leaf, the ungated registers get a delay buffer of their own,
# for groups of at most 12 by location, so that they too sit one cell below
# the leaf.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_buffers 0
set delayed_registers 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk [$leaf getName]]} continue
  set leaf_net [[$leaf findITerm Y] getNet]
  set pins {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    lappend pins [pin_at $iterm]
  }
  if {[llength $pins] == 0} continue
  foreach group [split_by_location $pins $gate_group] {
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_buffers]
    set net [odb::dbNet_create $block clkdelay_net_$delay_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $net
    move_group $group $net $buffer
    incr delayed_registers [llength $group]
    incr delay_buffers
  }
}
global_connect
puts "$delayed_registers ungated core_clk registers behind $delay_buffers delay buffers"
estimate_parasitics -placement
elapsed ungated_delay

# Each SRAM gets a clock buffer of its own, fed from the same net as the
# core_clk leaf buffer nearest its clock pin, so it runs one cell ahead of the
# flops around it, which hang below the leaf's delay buffers or clock gates.
# Its 50 ps input hold needs that more than its reads do. Hung directly on
# the leaf's output, its 38 fF pin slowed the leaf, and a register below it
# launched 67 ps after its capture clock on the worst path (run 005). Only
# leaves that carry ungated registers of the SRAM's own tree are taken.
proc tree_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set macro_clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_buffers 0
foreach {iterm net} $macro_clocks {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf* [$leaf getName]]} continue
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$nearest ne "" && $distance >= $best} continue
    if {[tree_root [[$leaf findITerm A] getNet]] ne $net} continue
    set drives_flops 0
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      if {[string match clkdelay_* [[$load getInst] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} continue
    set nearest $leaf
    set best $distance
  }
  if {$nearest eq ""} {
    error "no leaf buffer of [$net getName] found for [[$iterm getInst] getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_clock_master clkmacro_[incr macro_buffers]]
  set macro_net [odb::dbNet_create $block clkmacro_net_$macro_buffers]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation [expr {$x - round(3 * $dbu)}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s below %s, leaf %s %.1f um away" [[$iterm getInst] getName] [$buffer getName] \
    [$feed getName] [$nearest getName] [expr {$best / double($dbu)}]]
}
global_connect
estimate_parasitics -placement

# The axi_clk tree is small and would run ahead of core_clk, while every
# register path between the two domains is timed. A chain of buffers at its
# root, in a column north of the pin, brings its mean insertion to
# core_clk's. A first chain measures the delay of a stage and the second is
# sized from it.
set axi_port [$block findBTerm axi_clk]
set axi_root [$axi_port getNet]
set pin_box [$axi_port getBBox]
set chain_x [expr {[$pin_box xMin]}]
set chain_y [expr {[$pin_box yMax] + round(2 * $dbu)}]
set axi_loads {}
foreach iterm [$axi_root getITerms] {
  lappend axi_loads $iterm
}
proc axi_delay_chain {count} {
  global block dbu axi_root axi_loads chain_x chain_y
  foreach inst [$block getInsts] {
    if {[string match axi_clk_delay_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set net $axi_root
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master axi_clk_delay_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block axi_clk_delay_net_$index]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $chain_x [expr {$chain_y + $index * round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $axi_loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  return [mean_clock_arrival axi_clk slow]
}
set core_mean [mean_clock_arrival core_clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set trial [expr {max(1, round(($core_mean - $axi_mean) / 20.0))}]
set trial_mean [axi_delay_chain $trial]
set stage [expr {($trial_mean - $axi_mean) / $trial}]
if {$stage < 5} {
  error "a delay buffer at the axi_clk root added only $stage ps"
}
set count [expr {max(0, round(($core_mean - $axi_mean) / $stage))}]
set final_mean [axi_delay_chain $count]
puts [format "axi_clk root: %d buffers of %.1f ps; mean insertion at SS core_clk %.1f ps, axi_clk %.1f ps before, %.1f ps after" \
  $count $stage $core_mean $axi_mean $final_mean]
elapsed tree_balance

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup in the functional mode, then hold with the test pins free, so that
# shift paths along the chains get their hold buffers too. Hold repair may
# not make setup worse: allowed to, it put 100 ps hold buffers on input port
# paths that had 8 ps of hold and 40 ps of setup to spare, and left them at
# -62 ps of setup (run 005, first attempt).
set test_pins [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_pins
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps(6_cts) -max_iterations 30
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_pins
elapsed repair_timing

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
elapsed detailed_placement

report_stage 6_cts
report_clock_skew > $report_dir/6_cts.skew.rpt
report_clock_latency > $report_dir/6_cts.latency.rpt
set handle [open $report_dir/6_cts.summary.txt a]
foreach clock {core_clk axi_clk} {
  foreach corner {slow fast} {
    puts $handle [format "mean_insertion_ps %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $handle
puts [exec cat $report_dir/6_cts.summary.txt]

save_stage 6_cts
elapsed reports
