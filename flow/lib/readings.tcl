# Readings and cell lists that the ECO stage and the threshold-voltage stage
# share.

# Each signal net with an input pin whose slew reaches aim (ps), on the
# timing as it stands, with its worst slew: a dict of net name to {slew}.
# Clock nets are left out: the tree stage sizes them.
proc slew_nets {aim} {
  set nets {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < $aim} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    set name [$db_net getName]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] < $slew} {
      dict set nets $name [list $slew]
    }
  }
  return $nets
}

# The platform's approved cells, as a dict of name to 1.
proc approved_cells {} {
  set cells {}
  set handle [open $::platform_dir/cells.txt]
  foreach name [split [read $handle] \n] {
    if {$name ne ""} {
      dict set cells $name 1
    }
  }
  close $handle
  return $cells
}
