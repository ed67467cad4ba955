# Scan chains stitched by location after global placement

# clock port behind a pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands across the group's height, taken from the top
# (where the scan pins are), each band run in the opposite direction of the
# last.
proc serpentine {flops band} {
  set rows {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend rows [list $inst $x [expr {-int($y / $band)}]]
  }
  set order {}
  set index 0
  set sorted [lsort -integer -index 2 $rows]
  while {$index < [llength $sorted]} {
    set key [lindex $sorted $index 2]
    set members {}
    while {$index < [llength $sorted] && [lindex $sorted $index 2] == $key} {
      lappend members [lindex $sorted $index]
      incr index
    }
    set direction [expr {[llength $order] % 2 ? "-decreasing" : "-increasing"}]
    lappend order [lsort -integer $direction -index 1 $members]
  }
  set flat {}
  foreach members $order {
    foreach row $members {
      lappend flat [lindex $row 0]
    }
  }
  return $flat
}

# Names of the scan flops whose D pin is constant while both resets are
# asserted. A Yosys _SDFF name is no guide: it marks any load of a constant
# that takes priority, such as u_tap_in.input_beats[0] set to 1 on a
# record's first beat, which no reset reaches. The resets are asserted as a
# case on the last synchroniser stages. test_mode must already be under case
# analysis at 0; if it is not, no D pin is constant and the stitch stops.
proc reset_loaded_flops {scan_flops} {
  set reset_pins [get_pins {u_core_rst_sync.stage?1?$_DFF_P_/QN u_axi_rst_sync.stage?1?$_DFF_P_/QN}]
  if {[llength $reset_pins] != 2} {
    error "expected the QN pins of both reset synchronisers, found [llength $reset_pins]"
  }
  set_case_analysis 1 $reset_pins
  set loaded [dict create]
  foreach inst $scan_flops {
    set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
    if {$value eq "0" || $value eq "1"} {
      dict set loaded [$inst getName] $value
    }
  }
  unset_case_analysis $reset_pins
  return $loaded
}

# Flops of one clock are cut into chains of equal length along x, so each
# chain covers a vertical stripe of the die.
proc stitch_chains {scan_flops core_chains axi_chain} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core {}
  set axi {}
  foreach inst $scan_flops {
    switch [clock_root [$inst findITerm CLK]] {
      core_clk { lappend core $inst }
      axi_clk { lappend axi $inst }
      default { error "scan flop [$inst getName] has no clock port behind its clock pin" }
    }
  }

  set by_x {}
  foreach inst $core {
    lappend by_x [list $inst [lindex [centre $inst] 0]]
  }
  set by_x [lmap row [lsort -integer -index 1 $by_x] {lindex $row 0}]
  set chains {}
  set count [llength $core_chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $count}]
    set last [expr {($chain + 1) * [llength $by_x] / $count - 1}]
    lappend chains [lindex $core_chains $chain] [lrange $by_x $first $last]
  }
  lappend chains $axi_chain $axi

  set reset_flops [reset_loaded_flops $scan_flops]

  # A stripe without a reset-loaded flop takes the nearest one from another
  # stripe of its clock that keeps one of its own, so that every chain can
  # end on one. The middle stripe of the forward-ranking RTL held none. Only
  # a flop with at most two loads is taken, since the chain's end adds the
  # wire to scan_out: the nearest was the search's final_merge flag.
  set core_count [llength $core_chains]
  for {set chain 0} {$chain < $core_count} {incr chain} {
    set flops [lindex $chains [expr {2 * $chain + 1}]]
    set total 0.0
    set loaded 0
    foreach inst $flops {
      set total [expr {$total + [lindex [centre $inst] 0]}]
      if {[dict exists $reset_flops [$inst getName]]} {
        incr loaded
      }
    }
    if {$loaded > 0} continue
    set middle [expr {$total / [llength $flops]}]
    set best ""
    for {set other 0} {$other < $core_count} {incr other} {
      if {$other == $chain} continue
      set resets {}
      foreach inst [lindex $chains [expr {2 * $other + 1}]] {
        if {[dict exists $reset_flops [$inst getName]]} {
          lappend resets $inst
        }
      }
      if {[llength $resets] < 2} continue
      set resets [lmap inst $resets {
        set loads 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
          }
        }
        if {$loads > 2} continue
        set inst
      }]
      foreach inst $resets {
        set distance [expr {abs([lindex [centre $inst] 0] - $middle)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_chain $other
        }
      }
    }
    if {$best eq ""} {
      error "chain [lindex $core_chains $chain] holds no flop with a reset, and no other chain can spare one"
    }
    set from [expr {2 * $best_chain + 1}]
    lset chains $from [lsearch -all -inline -not -exact [lindex $chains $from] $best]
    lset chains [expr {2 * $chain + 1}] [concat $flops [list $best]]
    puts [format "chain %d takes %s from chain %d, %.1f um from its stripe" [lindex $core_chains $chain] \
      [$best getName] [lindex $core_chains $best_chain] [expr {$best_distance / double($dbu)}]]
  }

  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set band [expr {round(5.4 * $dbu)}]
  set report {}
  foreach {index flops} $chains {
    set order [serpentine $flops $band]

    # The chain ends on the last flop in its order that its domain's reset
    # loads, so that scan_out is known after a reset in functional operation.
    set last ""
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {[dict exists $reset_flops [[lindex $order $position] getName]]} {
        set last $position
        break
      }
    }
    if {$last eq ""} {
      error "chain $index holds no flop with a reset to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan input through a port buffer to the first flop
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $port_net
    }
    set previous [odb::dbNet_create $block scan_chain_${index}_in]
    set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $previous
    lassign [centre [lindex $order 0]] x y
    $input_buffer setLocation $x $y
    $input_buffer setPlacementStatus PLACED

    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }

    # the last flop takes over the port buffer that synthesis tied low
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer eq "" || [$out_buffer findITerm A] eq "NULL"} {
      error "scan_out\[$index\] has no port buffer"
    }
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }

    lappend report [format "chain %d  %-8s %5d flops  %s .. %s" $index \
      [expr {$index == $axi_chain ? "axi_clk" : "core_clk"}] [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  return $report
}
