source flow/lib/open.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_pdn"}]
open_stage $stage typical

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $activity_file
set placed [expr {$stage ne "4_pdn"}]
if {$placed} {
  estimate_parasitics -placement
}

set_power_activity -input -density [expr {$data_rate / $core_period}]
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name !~ TIE* && ref_name !~ ICG*"] -filter "direction == output"] \
  -density [expr {$data_rate / $core_period}]
# Tie outputs count as inputs for STA's activity, so they are set still.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIELO*"] -filter "direction == output"] -density 0 -duty 0
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIEHI*"] -filter "direction == output"] -density 0 -duty 1
set gated_registers 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set share 1.0
  foreach {pattern value} $gate_shares {
    if {[string match $pattern [get_full_name $gate]]} {
      set share $value
    }
  }
  if {$share == 1.0} continue
  set gated_clock [get_pins -of_objects $gate -filter "direction == output"]
  set_power_activity -pins $gated_clock -density [expr {2 * $share / $core_period}] -duty [expr {$share / 2}]
  set registers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gated_clock] -filter "direction == input"]]
  set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] \
    -density [expr {$share * $data_rate / $core_period}]
  incr gated_registers [llength $registers]
}
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
puts $power_report
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w
set logic_mw [expr {($total_w - $macro_w) * 1e3}]
puts [format "logic %.1f mW, %d registers behind gates open less than every cycle" $logic_mw $gated_registers]

# The solver adds a power given by set_pdnsim_inst_power to the instance's own
# report_power figure rather than replacing it, so each macro is given only the
# difference to its specified power, and the cells keep their own.
set cells {}
set total_macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_mw [$master getName]]
    set total_macro_mw [expr {$total_macro_mw + $power}]
    sta::redirect_string_begin
    report_power -instances [get_cells [$inst getName]]
    regexp -line {^\s*[-+.e0-9]+\s+[-+.e0-9]+\s+[-+.e0-9]+\s+([-+.e0-9]+)\s+\S+$} [sta::redirect_string_end] -> own_w
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {max(0.0, $power * 1e-3 - $own_w)}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    lappend cells $inst
  }
}

# Before placement the cells are spread evenly over the rows.
if {!$placed} {
  set sites {}
  set total_sites 0
  foreach row [$block getRows] {
    lappend sites [list $total_sites $row]
    incr total_sites [$row getSiteCount]
  }
  set index 0
  set row_index 0
  foreach inst $cells {
    set site [expr {$index * $total_sites / [llength $cells]}]
    while {$row_index + 1 < [llength $sites] && [lindex $sites [expr {$row_index + 1}] 0] <= $site} {
      incr row_index
    }
    lassign [lindex $sites $row_index] first row
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + ($site - $first) * [[$row getSite] getWidth]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts [format "logic %.1f mW over %d cells, macros %.1f mW" $logic_mw [llength $cells] $total_macro_mw]

# Bump pads of 16 um on a 50 um pitch per rail, VSS offset by half a pitch in
# both directions. The array is centred with VDD columns and VSS rows placed
# symmetrically on the die, so that neither rail has both edge gaps. The sources are the
# points on each net's M9 straps under its pads, taken where an M8 strap of the
# net crosses, because only there does the solver have a node.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set first_x [expr {fmod($die_width, $bump_pitch) / 2}]
set first_y [expr {fmod(fmod($die_height, $bump_pitch) / 2 + $bump_pitch / 2, $bump_pitch)}]
set supply 0.7
foreach net {VDD VSS} offset {0 0.5} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      switch [[$wire getTechLayer] getName] {
        M9 { lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] }
        M8 { lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}] }
      }
    }
  }
  set file [open $build_dir/$net.vsrc w]
  set points 0
  for {set pad_x [expr {fmod($first_x + $offset * $bump_pitch, $bump_pitch)}]} {$pad_x < $die_width} {set pad_x [expr {$pad_x + $bump_pitch}]} {
    for {set pad_y [expr {fmod($first_y + $offset * $bump_pitch, $bump_pitch)}]} {$pad_y < $die_height} {set pad_y [expr {$pad_y + $bump_pitch}]} {
      foreach x [lsort -real -unique $columns] {
        foreach y [lsort -real -unique $rows] {
          if {abs($x - $pad_x) < $pad_size / 2 && abs($y - $pad_y) < $pad_size / 2} {
            puts $file [format "%.3f, %.3f, 1.6, %s" $x $y [expr {$net eq "VDD" ? $supply : 0}]]
            incr points
          }
        }
      }
    }
  }
  close $file
  puts "$net: $points source points"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $report_dir/ir_$stage.txt w]
puts $summary [format "logic %.1f mW, macros %.1f mW, supply %.2f V" $logic_mw $total_macro_mw $supply]
set over 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.errors

  # worst drop at a cell or macro pin
  set handle [open $report_dir/ir_$net.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set percent [expr {100.0 * $worst / $supply}]
  puts $summary [format "%s worst drop %.1f mV (%.2f%%), limit 2%%" $net [expr {$worst * 1e3}] $percent]
  if {$percent > 2.0} {
    set over 1
  }
}
close $summary
puts [exec cat $report_dir/ir_$stage.txt]
if {$over} {
  error "static IR drop over 2%"
}
