# Buffer trees for high-fanout nets, built from the placed loads

# halves along the longer side until no group has more than limit pins; with
# span (dbu), a group whose bounding box is wider plus higher than span is cut
# again at its widest gap
proc split_by_location {pins limit {span 0}} {
  if {[llength $pins] <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && ($span <= 0 || $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $pins] <= $limit} {
    # few enough pins but spread too far: cut at the widest gap
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
      }
    }
  }
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

# A pin with the centre of its instance: {iterm x y}, for split_by_location.
proc pin_at {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a group of such pins onto net and places inst, which drives it, at
# their centre.
proc move_group {group net inst} {
  set x 0
  set y 0
  foreach pin $group {
    lassign $pin iterm pin_x pin_y
    $iterm disconnect
    $iterm connect $net
    incr x $pin_x
    incr y $pin_y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
    [expr {$y / [llength $group] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Each level puts one buffer at the centre of every group of loads, and the
# next level takes those buffers as its loads, until the driver sees no more
# than fanout of them.
proc buffer_tree {root fanout} {
  set block [ord::get_db_block]
  set cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set level 0
  while 1 {
    set pins {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [pin_at $iterm]
      }
    }
    if {[llength $pins] <= $fanout} {
      return $level
    }

    set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set index 0
    foreach group [split_by_location $pins $fanout] {
      set name [$root getId]_${level}_$index
      set net [odb::dbNet_create $block fanout_net_$name]
      set buffer [odb::dbInst_create $block $master fanout_buffer_$name]
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      move_group $group $net $buffer
      incr index
    }
    incr level
  }
}
