# Distance of each clock-tree buffer from the centre of its loads, a report
# for reading a tree, with no bar. Sourced in a stage after the tree builder,
# it gives the procedure; run on its own, it reads SPREAD_DB.
#   SPREAD_DB=build/jmd/6_cts.odb openroad -exit -no_init scripts/clock_buffer_spread.tcl
proc clock_buffer_spread {tag {far_um 30} {shown 15}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {$loads == 0} continue
    lassign [$output getAvgXY] found x0 y0
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set distance [expr {(abs($centre_x - $x0) + abs($centre_y - $y0)) / $dbu}]
    lappend rows [list $distance [$inst getName] [format "%.1f,%.1f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
      [format "%.1f,%.1f" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] $loads]
  }
  if {[llength $rows] == 0} {
    error "no clock-tree buffer (clkbuf_*) in the block"
  }
  set far 0
  foreach row $rows {
    if {[lindex $row 0] > $far_um} {
      incr far
    }
  }
  puts "== $tag: [llength $rows] clock buffers, $far over $far_um um from their loads' centre"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$shown - 1}]] {
    puts [format "  %6.1f %s" [lindex $row 0] [lrange $row 1 end]]
  }
}

if {[info exists ::env(SPREAD_DB)]} {
  if {![file exists $::env(SPREAD_DB)]} {
    puts "clock_buffer_spread: no database $::env(SPREAD_DB)"
    exit 1
  }
  read_db $::env(SPREAD_DB)
  clock_buffer_spread $::env(SPREAD_DB)
}
