# Placed instances, utilisation and SLVT share of the final database
set database [expr {[info exists ::env(FIGURES_DB)] ? $::env(FIGURES_DB) : "build/jmd/final.odb"}]

# The specification's ceiling: about 50,000 placed instances, at most twice that
set instance_bar 100000
set utilisation_bar 75.0
set slvt_bar 35.0

if {![file exists $database]} {
  puts "FAIL placed_instances: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Taps, end caps, fill and decap are physical only and are not counted.
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counted 0
set macros 0
set slvt 0
set unplaced 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
array set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {$type in $physical || [$master isEndCap]} {
    incr left_out($type)
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr counted
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$counted == 0} {
  puts "FAIL placed_instances: no placed instance in $database"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set share [expr {100.0 * $slvt / $counted}]

puts "database $database"
puts [format "counted %d: %d standard cells and %d macros; %d unplaced" $counted [expr {$counted - $macros}] $macros $unplaced]
foreach type [lsort [array names left_out]] {
  puts "left out: $left_out($type) $type"
}
puts [format "area: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.1f um2" $cell_area $macro_area $tap_area $core_area]
puts [format "utilisation with taps %.1f%%" $with_taps]

set failed 0
proc verdict {key pass text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $key: $text"
  if {!$pass} {
    set ::failed 1
  }
}
verdict placed_instances [expr {$counted <= $instance_bar && $unplaced == 0}] \
  [format "%d placed instances without taps, end caps, fill and decap, %d unplaced (at most %d)" $counted $unplaced $instance_bar]
verdict final_utilisation [expr {$utilisation < $utilisation_bar}] \
  [format "%.1f%% of the core in cells and macros (under %.0f%%)" $utilisation $utilisation_bar]
verdict slvt_share [expr {$share <= $slvt_bar}] \
  [format "%.1f%% of counted instances are SLVT, %d of %d (at most %.0f%%)" $share $slvt $counted $slvt_bar]
exit $failed
