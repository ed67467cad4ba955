# JMD clock steps on the built tree, sourced by the clock-tree stage
# Registers that no clock gate drives sit on the leaf nets beside the gates,
# so they ran a gate delay ahead of the gated ones: 33 of 220 core_clk port
# registers lay 39 to 59 ps ahead of the mean insertion at SS (run 004). On
# each core_clk leaf, the ungated registers get a delay buffer of their own,
# for groups of at most 12 by location and at most 20 um wide plus high, so
# that they too sit one cell below the leaf.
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
  foreach group [split_by_location $pins $gate_group $gate_span] {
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

# The registers on port paths. Sign-off holds each of them to within 5% of
# the period of their mean clock arrival, so the useful-skew step below
# leaves them where the tree put them (it moved the east output registers of
# m_axis_llr_* onto their leaf, and m_axis_llr_tuser[2] read 60.5 ps early
# against 58.8 ps at sign-off, run 017), and the step after it brings late
# ones back towards the mean.
set port_late_ps 25.0
set input_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports {scan_en test_mode}]} {
    lappend input_ports $port
  }
}
# The paths of one search are gone after the next, so each is read at once.
proc add_port_registers {paths side} {
  foreach path $paths {
    set pin [get_property $path $side]
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set ::port_registers [$inst getName] $inst
  }
}
# with the test pins at 0, as sign-off times mode func: free, test_mode's
# reset bypass puts every reset register on a path from the reset ports
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set port_registers {}
add_port_registers [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] endpoint
add_port_registers [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint] startpoint
unset_case_analysis $test_ports
# An ungated register that launches a failing path, with 100 ps more slack at
# its own input, comes off its delay buffer onto the leaf, and so launches one
# cell earlier. The search's final_merge flag, which selects the merge of the
# recursion, launched 74 ps after the merge_keys registers that capture it
# (-85.0 ps after detailed route, run 008), with 508 ps to spare at its input;
# moved on the routed database, its paths read 26.7 ps better. The move
# belongs here, since the routed database's global routes would not take it
# (GRT-0703, run 012).
set early_registers 0
foreach buffer [$block getInsts] {
  if {![string match clkdelay_* [$buffer getName]]} continue
  set leaf_net [[$buffer findITerm A] getNet]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [$iterm getInst]
    if {[dict exists $port_registers [$register getName]]} continue
    set input_slack [get_property [get_pins -quiet [$register getName]/D] slack_max]
    set output_slack 1e9
    foreach output [$register getITerms] {
      if {![$output isOutputSignal]} continue
      set slack [get_property [get_pins -quiet [$register getName]/[[$output getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set output_slack [expr {min($output_slack, $slack)}]
      }
    }
    if {![string is double -strict $input_slack] || $output_slack >= $repair_aim_ps(6_cts)} continue
    if {$input_slack - $output_slack < 100} continue
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "%s on the leaf: output slack %.1f ps, input slack %.1f ps" [$register getName] $output_slack $input_slack]
    incr early_registers
  }
}
# delay buffers left with no register below them go
proc remove_empty_delay_buffers {} {
  foreach buffer [$::block getInsts] {
    if {[string match clkdelay_* [$buffer getName]] && [llength [[[$buffer findITerm Y] getNet] getITerms]] == 1} {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}
remove_empty_delay_buffers
estimate_parasitics -placement
puts "$early_registers ungated registers moved from their delay buffers to the leaf"
elapsed useful_skew

# u_counters.drops[17], the last flop of scan chain 3 and so the register of
# scan_out[3], hung below a delay buffer on a slow leaf and read 59.7 ps late
# against 58.8 ps (run 015, SS). A core_clk port register more than 25 ps
# later than the port registers' mean at this stage comes off its delay
# buffer onto the leaf, one cell earlier.
# Insertion at the slow corner, midway between early and late arrival, as the
# tree stage's port-skew report and sign-off at SS take it. With both corners
# loaded, the early arrival is the fast corner's, and the midway point put
# u_smp_in.hold_data[50] within 25 ps of the mean here and 43.0 ps late in the
# stage's report (trial on run 017's placement).
proc clock_insertion {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    return {}
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    return {}
  }
  return [list $iterm [sta::time_sta_ui [dict get $found core_clk slow]]]
}
sta::worst_slack_cmd max
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set core_ports {}
dict for {name inst} $port_registers {
  set found [clock_insertion $inst]
  if {$found eq ""} continue
  lassign $found iterm insertion
  set leaf_net [$iterm getNet]
  set driver ""
  foreach load [$leaf_net getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  if {![dict exists $core_registers $name]} continue
  lappend core_ports [list $inst $iterm $insertion $driver]
}
if {[llength $core_ports] == 0} {
  error "no core_clk register on a port path"
}
set total 0.0
foreach entry $core_ports {
  set total [expr {$total + [lindex $entry 2]}]
}
set port_mean [expr {$total / [llength $core_ports]}]
set late_moved 0
foreach entry $core_ports {
  lassign $entry inst iterm insertion driver
  set offset [expr {$insertion - $port_mean}]
  if {$offset <= $port_late_ps} continue
  if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} {
    puts [format "%s %+.1f ps against the port registers' mean, not below a delay buffer" [$inst getName] $offset]
    continue
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm A] getNet]
  puts [format "%s %+.1f ps against the port registers' mean, off %s onto the leaf" [$inst getName] $offset [$driver getName]]
  incr late_moved
}
remove_empty_delay_buffers
estimate_parasitics -placement
puts [format "%d core_clk port registers, mean insertion %.1f ps; %d late ones moved onto their leaf" \
  [llength $core_ports] $port_mean $late_moved]
elapsed late_port_registers
