source flow/lib/open.tcl
open_stage 2_scan slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054

# Core corners sit on a 2.16 um grid, the common multiple of the row height and
# the M4 track pitch, so that macros placed on it have their pins on track.
set grid 2.16

# The outline is the one set at the RTL freeze from 52% starting utilisation
# and a 1.6:1 aspect (run 006), and it holds from then on, so the forward
# ranking added after the freeze raises the utilisation inside it.
set core_width [expr {108 * $grid}]
set core_height [expr {68 * $grid}]
set margin $grid
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
apply_layers

# macros by master and instance name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq ""} {
    error "no $master instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set sample_rams [find_macros fakeram_256x64 *u_smp_ram*]
set filter_rams [find_macros fakeram_256x128 *u_mf_ram*]
set tap_ram [find_macros fakeram7_64x256 *u_tap_ram*]
set stack_rams [find_macros fakeram_256x128 *g_pstack*u_pstack_ram*]

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_x {value} {
  return [expr {$::site_width * round($value / $::site_width)}]
}
proc snap_y {value} {
  return [expr {$::grid * round($value / $::grid)}]
}
proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Logic channels between macros are at least 14 um wide, since narrower rows
# get no tap cell; gaps below that are abutted or blocked.
set channel 14.04
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_height / 2}]

# sample buffers flush west
set stack_height 0.0
foreach inst $sample_rams {
  set stack_height [expr {$stack_height + [height_of $inst]}]
}
set y [snap_y [expr {$core_middle - $stack_height / 2}]]
foreach inst $sample_rams {
  place $inst $core_left $y MY
  set y [expr {$grid * ceil(($y + [height_of $inst]) / $grid)}]
}
set ingest_right [expr {$core_left + [width_of [lindex $sample_rams 0]]}]

# Matched-filter buffers side by side on the tap RAM, which sits flush south.
# All three face east, and the channel between the two buffers keeps rows
# for the west one's pins. The tap RAM's east edge lines up with the east
# buffer's.
set x [snap_x [expr {$ingest_right + 1.5 * $channel}]]
set filter_channel [expr {$channel + 2 * $grid}]
set y [expr {$grid * ceil(($core_bottom + [height_of $tap_ram]) / $grid)}]
foreach inst $filter_rams {
  place $inst $x $y MY
  set column_right [expr {$x + [width_of $inst]}]
  set x [snap_x [expr {$column_right + $filter_channel}]]
}
place $tap_ram [snap_x [expr {$column_right - [width_of $tap_ram]}]] $core_bottom MY

# Path stack east-centre with pins west, 1.5 channels east of the filter
# column. Sites are laid out for four macros so that M above 16 needs no new
# floorplan. The gaps between them are logic channels as wide as the one
# between the matched-filter buffers: rows there lose a halo on each side, and
# with 14.04 um gaps (runs 004 to 014) the rows were cut and the two channels,
# 2,360 um2 of the core, held no cells.
set stack_sites 4
set stack_gap $filter_channel
set stack_width [width_of [lindex $stack_rams 0]]
set stack_span [expr {$stack_sites * $stack_width + ($stack_sites - 1) * $stack_gap}]
set x [snap_x [expr {$column_right + 1.5 * $channel}]]
if {$x + $stack_span > $core_right} {
  error "path-stack sites end at [expr {$x + $stack_span}] um, beyond the core's east edge at $core_right um"
}
set y [snap_y [expr {$core_middle - [height_of [lindex $stack_rams 0]] / 2}]]
foreach inst $stack_rams {
  place $inst $x $y R0
  set x [snap_x [expr {$x + $stack_width + $stack_gap}]]
}

# halos and blocked gaps
set halo 1.08
set macros [concat $sample_rams $filter_rams $tap_ram $stack_rams]
foreach inst $macros {
  $inst setHalo [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] 0
}
set edges [list \
  [list $core_left $core_bottom $core_left $core_top] \
  [list $core_right $core_bottom $core_right $core_top] \
  [list $core_left $core_bottom $core_right $core_bottom] \
  [list $core_left $core_top $core_right $core_top]]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set blocked 0
foreach a $boxes {
  foreach b [concat $boxes $edges] {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    if {$bx0 >= $ax1 && $bx0 - $ax1 > 0.001 && $bx0 - $ax1 < $channel && $overlap_y > 0} {
      create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      incr blocked
    }
    if {$by0 >= $ay1 && $by0 - $ay1 > 0.001 && $by0 - $ay1 < $channel && $overlap_x > 0} {
      create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      incr blocked
    }
    if {$ax0 >= $bx1 && $ax0 - $bx1 > 0.001 && $ax0 - $bx1 < $channel && $overlap_y > 0} {
      create_blockage -region [list $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]]
      incr blocked
    }
    if {$ay0 >= $by1 && $ay0 - $by1 > 0.001 && $ay0 - $by1 < $channel && $overlap_x > 0} {
      create_blockage -region [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]
      incr blocked
    }
  }
}
puts "$blocked narrow gaps blocked"

# rows, taps and end caps
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $channel
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins are spread evenly over the stretches of their side that face logic, so
# each side leaves out what lies behind a macro flush with it.
proc free_spans {side} {
  global boxes core_left core_right core_bottom core_top die_width die_height
  if {$side eq "left" || $side eq "right"} {
    set spans [list [list 1.0 [expr {$die_height - 1.0}]]]
  } else {
    set spans [list [list 1.0 [expr {$die_width - 1.0}]]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $side {
      left   { set flush [expr {$x0 - $core_left < 0.01}]; set lo $y0; set hi $y1 }
      right  { set flush [expr {$core_right - $x1 < 0.01}]; set lo $y0; set hi $y1 }
      bottom { set flush [expr {$y0 - $core_bottom < 0.01}]; set lo $x0; set hi $x1 }
      top    { set flush [expr {$core_top - $y1 < 0.01}]; set lo $x0; set hi $x1 }
    }
    if {!$flush} continue
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$a < $lo - 2} { lappend cut [list $a [expr {min($b, $lo - 2)}]] }
      if {$b > $hi + 2} { lappend cut [list [expr {max($a, $hi + 2)}] $b] }
    }
    set spans $cut
  }
  return $spans
}

proc spread_pins {side patterns {skip {}}} {
  global die_width die_height
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set spans [free_spans $side]
  foreach gap $skip {
    lassign $gap ga gb
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$a < $ga} { lappend cut [list $a [expr {min($b, $ga)}]] }
      if {$b > $gb} { lappend cut [list [expr {max($a, $gb)}] $b] }
    }
    set spans $cut
  }
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$total / [llength $names]}]
  set layer [expr {$side eq "left" || $side eq "right" ? "M4" : "M5"}]
  set offset [expr {$step / 2}]
  set index 0
  foreach span $spans {
    lassign $span a b
    for {set at [expr {$a + $offset}]} {$at < $b && $index < [llength $names]} {set at [expr {$at + $step}]} {
      set track [expr {0.012 + 0.048 * round(($at - 0.012) / 0.048)}]
      switch $side {
        left   { set location [list 0 $track] }
        right  { set location [list $die_width $track] }
        bottom { set location [list $track 0] }
        top    { set location [list $track $die_height] }
      }
      place_pin -pin_name [lindex $names $index] -layer $layer -location $location -placed_status -force_to_die_boundary
      incr index
    }
    set offset [expr {$at - $b}]
  }
  if {$index != [llength $names]} {
    error "$side side holds $index of [llength $names] pins"
  }
}

set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -placed_status -force_to_die_boundary

# The core reset enters at the east end of the south side. Its synchroniser
# gates m_axis_llr_tvalid at the east edge combinationally, and from mid-south
# that path missed by 18 ps after placement.
set reset_x [expr {0.012 + 0.048 * round(($core_right - 20 - 0.012) / 0.048)}]
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x 0] -placed_status -force_to_die_boundary
spread_pins left {s_axis_tap_* s_axis_smp_*}
spread_pins right {m_axis_llr_*}
spread_pins bottom {axi_clk axi_rst_n s_axil_*} [list \
  [list [expr {$clock_x - 2}] [expr {$clock_x + 2}]] \
  [list [expr {$reset_x - 2}] [expr {$die_width}]]]
spread_pins top {scan_en test_mode scan_in* scan_out*}

save_stage 3_floorplan
