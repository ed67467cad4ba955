# inputs from FLOORPLAN_DB, PLACED_DB and LAYERS_FILE, else the build's own
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/jmd/3_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/jmd/5_place.odb"}]
set layers_file [expr {[info exists ::env(LAYERS_FILE)] ? $::env(LAYERS_FILE) : "build/platform/layers.tcl"}]
set package rtl/jmd_pkg.sv

set passed 0
set failed 0
# one word a check, so that the check runner can key its result
proc check {name ok detail} {
  regsub -all {[^A-Za-z0-9_./-]+} $name _ name
  if {$ok} {
    puts "PASS  $name: $detail"
    incr ::passed
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach file [list $floorplan_db $placed_db $layers_file $package] {
  check "input/[file tail $file]" [file readable $file] [expr {[file readable $file] ? "found" : "missing"}]
}
if {$failed > 0} finish

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# utilisation at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
check utilisation [expr {abs($utilisation - 52.0) <= 1.0}] [format "%.1f%% at the floorplan (52 +- 1)" $utilisation]
odb::dbDatabase_destroy $floorplan

read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
check aspect [expr {abs($aspect - 1.6) <= 0.05}] [format "die %.2f x %.2f um, %.3f:1 east-west (1.6 +- 0.05)" [um [$die dx]] [um [$die dy]] $aspect]

# macros
set source [read [open $package]]
regexp {localparam int M = (\d+);} $source -> survivors
set entry_bits [expr {int(ceil(log($survivors) / log(2))) + 18}]
set stack_macros [expr {($survivors * $entry_bits + 28 + 127) / 128}]
set expected [list \
  *u_smp_ram* 2 MY \
  *u_mf_ram* 2 MY \
  *u_tap_ram* 1 MY \
  *u_pstack_ram* $stack_macros R0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 5 + $stack_macros}] "[llength $macros] macros, expected [expr {5 + $stack_macros}] at M = $survivors"
foreach {pattern count orient} $expected {
  set found 0
  set wrong {}
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    incr found
    if {[$inst getOrient] ne $orient} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  check "placement/[string trim $pattern *]" [expr {$found == $count && $wrong eq ""}] "$found of $count in $orient [join $wrong {, }]"
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set overlaps {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps [$other getName]
    }
  }
  check "legal/$name" [expr {$inside && $on_grid && $overlaps eq "" && [$inst isFixed] + [$inst isPlaced] > 0}] \
    "inside core $inside, on site grid $on_grid, overlaps {$overlaps}, [$inst getPlacementStatus]"
  set halo [$inst getHalo]
  set keepout [expr {$halo ne "NULL"}]
  set rows_clear 1
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      set rows_clear 0
    }
  }
  check "keep_out/$name" [expr {$keepout && $rows_clear}] "halo [expr {$keepout ? "set" : "missing"}], no row under it $rows_clear"
}

# pins
set sides [dict create \
  left {s_axis_smp_* s_axis_tap_*} \
  right {m_axis_llr_*} \
  bottom {s_axil_* core_clk axi_clk core_rst_n axi_rst_n} \
  top {scan_en test_mode scan_in* scan_out*}]
set misplaced {}
set total 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr total
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set box [$bterm getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  switch $side {
    left    { set ok [expr {$inside && [$box xMin] == [$die xMin]}] }
    right   { set ok [expr {$inside && [$box xMax] == [$die xMax]}] }
    bottom  { set ok [expr {$inside && [$box yMin] == [$die yMin]}] }
    top     { set ok [expr {$inside && [$box yMax] == [$die yMax]}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check port_sides [expr {$misplaced eq ""}] "[expr {$total - [llength $misplaced]}] of $total ports on their side [lrange $misplaced 0 4]"

# routing layers
set settings [read [open $layers_file]]
set signal_ok [regexp -- {-signal M2-M7} $settings]
check signal_layers $signal_ok "routing layer setting [regexp -inline -- {-signal \S+} $settings]"
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    lappend high [$net getName]
  }
}
set top_supply {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} continue
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        lappend top_supply $net
      }
    }
  }
}
check signals_below_M8 [expr {$high eq ""}] "[llength $high] signal shapes above M7"
check M8_M9_grid [expr {[llength [lsort -unique $top_supply]] == 2}] "straps on [lsort -unique $top_supply]"

# scan
# An enable pin may sit behind the placement's buffer tree, so each is traced
# back through buffers to its source.
set scan_en [$block findNet scan_en]
proc enable_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}
set plain {}
set scan 0
set wrong_enable {}
set sources [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend wrong_enable [$inst getName]
      continue
    }
    if {![dict exists $sources $net]} {
      dict set sources $net [enable_source $net]
    }
    if {[dict get $sources $net] ne $scan_en} {
      lappend wrong_enable [$inst getName]
    }
  } elseif {[string match DFF* $master] || [string match DH* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
  }
}
set synchronisers 0
foreach name $plain {
  if {[string match u_core_rst_sync.* $name] || [string match u_axi_rst_sync.* $name]} {
    incr synchronisers
  }
}
check scan_flops [expr {$scan > 0 && [llength $plain] == 4 && $synchronisers == 4}] \
  "$scan scan flops, [llength $plain] plain ($synchronisers synchroniser flops, 4 expected) [lrange $plain 0 3]"
check scan_enable [expr {$scan_en ne "NULL" && $wrong_enable eq ""}] \
  "[expr {$scan - [llength $wrong_enable]}] of $scan on scan_en, directly or through buffers [lrange $wrong_enable 0 3]"

# Chains are traced from each scan input through buffers, SI to QN, to the
# matching scan output; a chain holds flops of one clock only.
source flow/lib/stitch.tcl
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && $nets ne ""} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set on_chain [dict create]
set broken {}
set mixed {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set want [expr {$chain == 7 ? "axi_clk" : "core_clk"}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= 20000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} break
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} break
    dict set on_chain [$inst getName] $chain
    if {[clock_root [$inst findITerm CLK]] ne $want} {
      lappend mixed "[$inst getName] on chain $chain"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken "chain $chain after $length flops"
  }
  lappend lengths $length
}
check scan_chains [expr {$broken eq "" && [dict size $on_chain] == $scan}] \
  "8 chains of [join $lengths {, }] flops, [dict size $on_chain] of $scan scan flops on a chain [lrange $broken 0 1]"
check scan_chain_clocks [expr {$mixed eq "" && $broken eq ""}] \
  "chains 0 to 6 on core_clk, chain 7 on axi_clk [lrange $mixed 0 2]"

# supplies, including cells added by placement
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
check supply_pins [expr {$unconnected eq ""}] "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 3]"

finish
