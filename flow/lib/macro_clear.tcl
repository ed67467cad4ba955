# Cells off the macros before legalisation.
#
# Global placement leaves cells centred over the macros, and the detailed
# placer moves each one to the nearest free site, so that a group of
# connected cells over a macro is split between its two sides by where each
# cell happened to stand. A path through such a group crosses the macro
# twice, and the wire it gains appears only after legalisation.
#
# clear_macros moves every movable cell whose centre lies over a macro's
# halo box or a placement blockage to the side where its nets are shortest:
# one candidate just beyond each of the four edges, stepping past any other
# keep-out in the same direction, inside the core and on a row. Three passes
# let connected cells over the same macro follow each other. The detailed
# placer then legalises them from there.

# centre of a box as {x y}
proc clear_macros_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# net pins other than the cell's own, as a bounding box {x0 y0 x1 y1} in dbu,
# or "" for a net with no other pin
proc clear_macros_net_box {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst} {
      lappend points [clear_macros_centre [$other getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [clear_macros_centre [$bterm getBBox]]
  }
  if {$points eq ""} {
    return ""
  }
  lassign [lindex $points 0] x0 y0
  set x1 $x0
  set y1 $y0
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# the keep-out box that holds the point, or ""
proc clear_macros_inside {keepouts x y} {
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $keepout
    }
  }
  return ""
}

proc clear_macros_on_row {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Moves the cells and writes what it moved to the report file; returns the
# number of cells moved.
proc clear_macros {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(0.1 * $dbu)}]
  set max_pins 64

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set hx0 0
    set hy0 0
    set hx1 0
    set hy1 0
    if {$halo ne "NULL"} {
      set hx0 [$halo xMin]
      set hy0 [$halo yMin]
      set hx1 [$halo xMax]
      set hy1 [$halo yMax]
    }
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $hx0}] [expr {[$box yMin] - $hy0}] \
      [expr {[$box xMax] + $hx1}] [expr {[$box yMax] + $hy1}]]
  }
  if {[llength $keepouts] == 0} {
    error "clear_macros: the block has no macro"
  }
  set index 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list blockage_$index [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr index
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]

  # the cells to move: movable, centred over a keep-out
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set keepout [clear_macros_inside $keepouts {*}[clear_macros_centre [$inst getBBox]]]
    if {$keepout ne ""} {
      lappend cells [list $inst [lindex $keepout 0]]
    }
  }

  # candidates from each cell's first position: one beyond each edge of the
  # keep-out under its centre
  set candidates [dict create]
  foreach entry $cells {
    lassign $entry inst macro
    set b [$inst getBBox]
    set w [expr {[$b xMax] - [$b xMin]}]
    set h [expr {[$b yMax] - [$b yMin]}]
    lassign [clear_macros_centre $b] cx cy
    set list {}
    foreach side {west east south north} {
      set x $cx
      set y $cy
      set keepout [clear_macros_inside $keepouts $x $y]
      set steps 0
      while {$keepout ne "" && $steps < 8} {
        lassign $keepout name x0 y0 x1 y1
        switch $side {
          west  { set x [expr {$x0 - $gap - $w / 2}] }
          east  { set x [expr {$x1 + $gap + $w / 2}] }
          south { set y [expr {$y0 - $gap - $h / 2}] }
          north { set y [expr {$y1 + $gap + $h / 2}] }
        }
        set keepout [clear_macros_inside $keepouts $x $y]
        incr steps
      }
      if {$keepout ne ""} continue
      if {$x - $w / 2 < [$core xMin] || $x + $w / 2 > [$core xMax] || \
          $y - $h / 2 < [$core yMin] || $y + $h / 2 > [$core yMax]} continue
      if {![clear_macros_on_row $rows $x $y]} continue
      # ties go to the shorter move
      lappend list [list $side $x $y [expr {(abs($x - $cx) + abs($y - $cy)) / 1000.0}]]
    }
    if {$list eq ""} {
      error "clear_macros: [$inst getName] over $macro has no free side"
    }
    dict set candidates [$inst getName] [list $w $h $list]
  }

  # each cell to its cheapest candidate, with its neighbours where they stand
  set moves [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach entry $cells {
      lassign $entry inst macro
      lassign [dict get $candidates [$inst getName]] w h list
      set boxes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] + [$net getBTermCount] > $max_pins} continue
        set box [clear_macros_net_box $net $inst]
        if {$box ne ""} {
          lappend boxes $box
        }
      }
      set best ""
      foreach candidate $list {
        lassign $candidate side x y cost
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set cost [expr {$cost + max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $side $x $y]
        }
      }
      lassign $best cost side x y
      $inst setLocation [expr {round($x - $w / 2)}] [expr {round($y - $h / 2)}]
      dict set moves [$inst getName] [list $macro $side]
    }
  }

  # cells moved, by keep-out and side of their last move
  set counts [dict create]
  dict for {name move} $moves {
    dict incr counts "[lindex $move 0] [lindex $move 1]"
  }
  set handle [open $report_file w]
  puts $handle "cells_over_keepouts [llength $cells]"
  puts $handle "cells_moved [dict size $moves]"
  foreach key [lsort [dict keys $counts]] {
    puts $handle [format "%-40s %5d" $key [dict get $counts $key]]
  }
  close $handle
  puts [exec cat $report_file]
  return [dict size $moves]
}
