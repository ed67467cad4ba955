# Tables of the open block's gcell grid, tracks, routing guides, pins and
# routed wire segments, one folder for each database

proc write_guides {folder} {
  set block [ord::get_db_block]
  file mkdir $folder

  set grid [$block getGCellGrid]
  set handle [open $folder/gcells.tsv.tmp w]
  puts $handle [join {axis positions} \t]
  if {$grid ne "NULL"} {
    puts $handle [join [list x [join [$grid getGridX] ,]] \t]
    puts $handle [join [list y [join [$grid getGridY] ,]] \t]
  }
  close $handle

  # signal tracks across the die in each routing layer's direction
  set die [$block getDieArea]
  set handle [open $folder/tracks.tsv.tmp w]
  puts $handle [join {layer direction tracks extent} \t]
  foreach track_grid [$block getTrackGrids] {
    set layer [$track_grid getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      puts $handle [join [list [$layer getName] H [llength [$track_grid getGridY]] [$die dy]] \t]
    } else {
      puts $handle [join [list [$layer getName] V [llength [$track_grid getGridX]] [$die dx]] \t]
    }
  }
  close $handle

  set handle [open $folder/guides.tsv.tmp w]
  puts $handle [join {net layer x_min y_min x_max y_max} \t]
  set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle [join [list $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      incr guides
    }
  }
  close $handle
  foreach table {gcells tracks guides} {
    file rename -force $folder/$table.tsv.tmp $folder/$table.tsv
  }
  return $guides
}

proc write_routes {folder} {
  set block [ord::get_db_block]
  file mkdir $folder
  set pin_handle [open $folder/pins.tsv.tmp w]
  puts $pin_handle [join {net type pins} \t]
  set wire_handle [open $folder/wires.tsv.tmp w]
  puts $wire_handle [join {net layer x1 y1 x2 y2} \t]

  set decoder [odb::dbWireDecoder]
  set segments 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]

    # Each pin with its cell, place and orientation, so that a net whose
    # cells the ECO stage moved or resized reads apart from one it left.
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[join [$inst getLocation] :]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port:[$bterm getName]"
    }
    puts $pin_handle [join [list $name $type [join [lsort $pins] " "]] \t]

    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          puts $wire_handle [join [list $name [[$decoder getLayer] getName] {*}$last {*}$point] \t]
          incr segments
        }
        set last $point
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last {}
      }
    }
  }
  close $pin_handle
  close $wire_handle
  foreach table {pins wires} {
    file rename -force $folder/$table.tsv.tmp $folder/$table.tsv
  }
  return $segments
}
