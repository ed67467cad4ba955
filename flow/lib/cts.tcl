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
# A group of 12 may still spread far. A clone that drove nine flops beside it
# and one 31 um away read 115 ps of clock slew at TT on four pins at sign-off
# (run 015), and at global route a clone with seven flops beside it and five
# 22 um off read 129 ps (run 016). A group wider plus higher than 20 um is cut
# at its widest gap.
set gate_span [expr {round(20 * $dbu)}]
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
  set groups [split_by_location $pins $gate_group $gate_span]
  if {[llength $groups] <= 1} continue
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
source flow/lib/macro_clear.tcl
clear_macros $report_dir/6_cts.clear_gates.txt
detailed_placement
estimate_parasitics -placement
elapsed gate_clones

# Clock buffers in LVT, the flops' own flavour. The builder roots each tree at
# the centre of its sinks, so a clock from a pin on the die's edge runs to
# mid-die before it branches.
#
# The builder's obstruction handling is off. With it, every branch point that
# fell on an SRAM went to the SRAM's edge: 30 tree buffers stood 64 to 124 um
# from the centre of their loads, most of them in one column east of the
# matched-filter and tap RAMs, and their nets crossed the RAMs round detours
# that the tree stage's estimate did not see (clknet_6_0__leaf_core_clk: 199
# um routed for 107 um of bounding box). The port registers below them read
# 21 ps late at the tree stage and 77 ps late at sign-off (run 020). Without
# it the buffers go where the tree's branch points are, over the SRAMs too,
# and are legalised at once, so that the steps below see where they stand:
# none then stood more than 39 um from its loads' centre, and the tree stage
# read -1.1 ps of setup against -64.5 (trial on run 019's placement).
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -clk_nets [lmap net $port_nets {$net getName}] \
  -sink_clustering_enable -no_obstruction_aware -repair_clock_nets -apply_ndr none -no_insertion_delay
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
elapsed clock_tree

# the block's own steps on the built tree
source $clock_file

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
# Electrical repair with the test pins free, as at placement: held at 0 for
# timing, their nets are constants whose slew no stage saw, and sign-off read
# 52 pins over the slew limit at SS on the test_mode fan-out (run 015).
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
repair_timing -setup -setup_margin $repair_aim_ps(6_cts) -max_iterations 30
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_pins
elapsed repair_timing

set_placement_padding -global -left $::cell_padding -right $::cell_padding
clear_macros $report_dir/6_cts.clear_repair.txt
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
foreach clock $clock_ports {
  foreach corner {slow fast} {
    puts $handle [format "mean_insertion_ps %s %s %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $handle
puts [exec cat $report_dir/6_cts.summary.txt]

# clock arrival at each gate's clones, the gated groups' spread
set gate_arrivals {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set arrival [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  regsub {_clone_[0-9]+$} [$gate getName] {} family
  dict lappend gate_arrivals $family $arrival
}
set handle [open $report_dir/6_cts.gates.txt w]
puts $handle "gate clones min_ps mean_ps max_ps (GCLK arrival at SS)"
dict for {family arrivals} $gate_arrivals {
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts $handle [format "%s %d %.1f %.1f %.1f" $family [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $handle

save_stage 6_cts
elapsed reports
