# Hand-off views of the finished block
source flow/lib/open.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# VIEWS_STEP is physical (netlists, LEF, SPEF), a mode (its SDC), a corner
# (its Liberty) or one of the checks of the views.
set step [setting VIEWS_STEP physical]
set views_db [setting VIEWS_DB $build_dir/final.odb]
set views_dir [setting VIEWS_DIR build/views]
set parasitics [setting VIEWS_PARASITICS extract]
set corners {slow typical fast}
set modes {func shift}
set checks {check check_func check_shift check_model}
if {$step ni [concat physical $modes $corners $checks]} {
  error "VIEWS_STEP must be physical, one of $modes, $corners or $checks, not '$step'"
}
if {$parasitics ni {extract estimate}} {
  error "VIEWS_PARASITICS must be extract or estimate, not '$parasitics'"
}
file mkdir $views_dir

proc spef_file {corner} {
  return $::views_dir/${::design}_$corner.spef
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set start [clock seconds]
proc elapsed {name} {
  puts [format "elapsed %-12s %4d s" $name [expr {[clock seconds] - $::start}]]
}

# The fan-out trees name each net after the buffer that drives it, and
# read_spef takes such a net's inner nodes for pins of that buffer and drops
# them with their resistors and coupling. Those nets are renamed in every
# session, never in the database, so that the netlists and the SPEF agree.
proc open_views_db {corners} {
  if {![file readable $::views_db]} {
    error "no database $::views_db"
  }
  read_libraries $corners
  read_db $::views_db
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "$renamed nets named after an instance renamed"
  apply_platform
  if {[llength [$block getTrackGrids]] > 0} {
    apply_layers
  }
}

# Returns {unannotated partly names}, or an error for an unreadable report.
proc parasitic_annotation {corner} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report -> none names partly]} {
    error "unreadable parasitic annotation report: $report"
  }
  return [list $none $partly [string trim $names]]
}

# Drivers without parasitics drive nothing on a routed block. A partly
# annotated one means the SPEF and the netlist disagree. The SPEF is read
# without -name, so that it takes the corner's name: under a name of its own
# it served no corner, and the model was written without parasitics.
proc read_parasitics {corner} {
  set spef [spef_file $corner]
  if {![file readable $spef]} {
    error "no parasitics $spef"
  }
  read_spef -corner $corner $spef
  lassign [parasitic_annotation $corner] none partly
  puts "$corner: $none drivers unannotated, $partly partly"
  if {$partly > 0} {
    error "$partly drivers only partly annotated from $spef"
  }
}

if {$step eq "physical"} {
  open_views_db $corners
  set block [ord::get_db_block]
  elapsed read_db

  # netlists
  set physical_cells [split [string trim [exec cat $platform_dir/physical_cells.txt]] "\n"]
  write_verilog -remove_cells $physical_cells $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
  elapsed verilog

  # M1 to M7 are blocked whole, pins included, so the top routes nothing
  # across the block below M8. The router still reaches the edge pins, but
  # only with the block's origin on the M4 and M5 track grid (0.048 um); off
  # that grid it found no access point (DRT-0073). write_abstract_lef blocks
  # every layer in use, the implants and M8 and M9 too, and gives the M8
  # straps only where they meet the edge. Its supply pins and obstructions
  # are therefore replaced: VDD and VSS take every M8 and M9 strap of the
  # grid, and M8 and M9 stay open between them.
  set lef $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  set handle [open $lef.tmp]
  set text [read $handle]
  close $handle

  # supply pins
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        dict lappend rects $layer "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      }
    }
    set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT"
    foreach layer {M8 M9} {
      if {![dict exists $rects $layer]} {
        error "$name has no $layer strap"
      }
      append pin "\n      LAYER $layer ;"
      foreach rect [dict get $rects $layer] {
        append pin "\n        RECT  $rect ;"
      }
    }
    append pin "\n    END\n  END $name\n"
    set first [string first "  PIN $name\n" $text]
    set last [string first "  END $name\n" $text]
    if {$first < 0 || $last < $first} {
      error "no pin $name in $lef.tmp"
    }
    set text [string replace $text $first [expr {$last + [string length "  END $name\n"] - 1}] $pin]
  }

  # obstructions
  set first [string first "\n  OBS\n" $text]
  set last [string first "\nEND $design\n" $text]
  if {$first < 0 || $last < $first} {
    error "no obstructions in $lef.tmp"
  }
  set die [$block getDieArea]
  set rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
  set obstructions "\n  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "\n    LAYER $layer ;\n     RECT  $rect ;"
  }
  append obstructions "\n  END"
  set text [string replace $text $first [expr {$last - 1}] $obstructions]

  set handle [open $lef.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $lef.tmp $lef
  elapsed lef

  # The kit has one set of extraction rules, at nominal RC, and none for the
  # corners, so each corner's SPEF is this one extraction, as in sign-off.
  # The estimate gives one SPEF a corner, from the platform's layer RC.
  if {$parasitics eq "extract"} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      error "$views_db has no routing to extract"
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef [spef_file typical]
    foreach corner {slow fast} {
      file copy -force [spef_file typical] [spef_file $corner]
    }
  } else {
    estimate_parasitics -placement -spef_file $views_dir/${design}_estimate.spef
    foreach corner $corners {
      file rename -force $views_dir/${design}_estimate_$corner.spef [spef_file $corner]
    }
  }
  elapsed parasitics
  exit
}

# The committed constraints source other files and the sign-off
# helpers, and their port budgets name a register's clock pin that is only
# chosen on the built tree. write_sdc gives each mode as one plain file, as
# read on this database with all three corners loaded.
if {$step in $modes} {
  open_views_db $corners
  elapsed read_db
  foreach corner $corners {
    read_parasitics $corner
  }
  elapsed parasitics

  set ::clock_tree_built 1
  read_sdc constraints/${design}_$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $views_dir/${design}_$step.sdc
  elapsed sdc
  exit
}

# One corner a session, since with several corners loaded the fast model
# took the slow corner's clock-to-output and hid hold misses at the top.
if {$step in $corners} {
  set corner $step
  open_views_db $corner
  set block [ord::get_db_block]
  elapsed read_db

  read_parasitics $corner
  elapsed parasitics

  # Port delays do not enter the model, so the constraints are read with
  # ideal clocks, which spares the search for the mean clock arrival, and the
  # clocks are propagated afterwards.
  read_sdc constraints/jmd_views.sdc
  set_propagated_clock [all_clocks]
  report_clock_latency
  set liberty $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.tmp

  # The supply ports come out as plain inputs, and are turned into pg_pin
  # groups with the corner's voltage here.
  set handle [open $liberty.tmp]
  set text [read $handle]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text line voltage]} {
    error "no nom_voltage in $liberty.tmp"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^{}\]*\\}" $text $pg_pin text] != 1} {
      error "supply port $name not found once in $liberty.tmp"
    }
    append voltage_maps "\n  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
  }
  set text [string map [list $line "$line$voltage_maps"] $text]
  set handle [open $liberty.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $liberty.tmp $liberty
  elapsed liberty
  exit
}

# checks
proc result {key ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $key: $text"
  if {!$ok} {
    incr ::failed
  }
}

# Every table of the model's text as {type pin related table value}, with the
# table's first value, which is at the smallest load.
proc liberty_tables {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line]} {
      if {![regexp {^\s*values\("\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)} $line -> value]} {
        error "$file: unreadable values line '[string trim $line]'"
      }
      lappend tables [list $type $pin $related $table $value]
    }
  }
  return $tables
}

# Returns the least clock-to-output of the view, or nothing if it failed.
proc check_corner {corner} {
  set file $::views_dir/${::design}_$corner.lib
  set key views_lib_$corner
  if {![file readable $file]} {
    result $key 0 "$file missing"
    return {}
  }
  if {[catch {read_liberty $file} message]} {
    result $key 0 "read_liberty failed: $message"
    return {}
  }
  set library [sta::find_liberty ${::design}_$corner]
  if {$library eq "NULL"} {
    result $key 0 "no library ${::design}_$corner in $file"
    return {}
  }
  set cells [llength [$library find_liberty_cells_matching * 0 0]]
  set cell [$library find_liberty_cell $::design]
  if {$cell eq "NULL" || $cells != 1} {
    result $key 0 "$cells cells, expected only $::design"
    return {}
  }

  # pins, bus members counted singly
  set bits {}
  set supply_pins 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      incr supply_pins
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set bits [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set bits [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish

  # Clock tree arcs have no related pin, and report_lib_cell crashes on them,
  # so the arcs are walked here.
  set arcs {}
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    set role [$arc_set role]
    dict incr roles $role
    dict lappend arcs [[$arc_set to] name] [list $role $from]
  }

  # stream ports
  set missing {}
  set stream 0
  dict for {name direction} $bits {
    if {![string match {s_axis_smp_t*} $name] && ![string match {s_axis_tap_t*} $name] && ![string match {m_axis_llr_t*} $name]} continue
    incr stream
    if {$direction eq "output"} {
      set needed {{{Reg Clk to Q} core_clk}}
    } else {
      set needed {{setup core_clk} {hold core_clk}}
    }
    foreach arc $needed {
      if {![dict exists $arcs $name] || [lsearch -exact [dict get $arcs $name] $arc] < 0} {
        lappend missing "$name [lindex $arc 0]"
      }
    }
  }
  if {$stream == 0} {
    lappend missing "no stream ports"
  }

  # figures from the text, counted against the arcs that OpenSTA read
  if {[catch {liberty_tables $file} tables]} {
    result $key 0 $tables
    return {}
  }
  set worst_setup {}
  set worst_hold {}
  set output_delays {}
  set insertion {}
  set groups {}
  foreach row $tables {
    lassign $row type pin related table value
    switch -glob -- "$type $table" {
      "setup_rising *_constraint" {
        dict set groups setup/$pin/$related 1
        if {$worst_setup eq "" || $value > [lindex $worst_setup 0]} {
          set worst_setup [list $value $pin]
        }
      }
      "hold_rising *_constraint" {
        dict set groups hold/$pin/$related 1
        if {$worst_hold eq "" || $value > [lindex $worst_hold 0]} {
          set worst_hold [list $value $pin]
        }
      }
      "rising_edge cell_*" {
        dict set groups output/$pin/$related 1
        lappend output_delays $value
      }
      "*_clock_tree_path cell_*" {
        dict lappend insertion $pin $value
      }
    }
  }
  set counts [list setup [llength [dict keys $groups setup/*]] hold [llength [dict keys $groups hold/*]] \
    {Reg Clk to Q} [llength [dict keys $groups output/*]]]
  foreach {role count} $counts {
    set read [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
    if {$read != $count} {
      lappend missing "$count $role groups in the text against $read arcs read"
    }
  }
  foreach clock {core_clk axi_clk} {
    if {![dict exists $insertion $clock]} {
      lappend missing "no clock tree path on $clock"
    }
  }
  if {$worst_setup eq "" || $worst_hold eq "" || $output_delays eq ""} {
    lappend missing "no setup, hold or clock-to-output arcs"
  }
  if {$missing ne ""} {
    result $key 0 "[llength $missing] missing: [lrange $missing 0 5]"
    return {}
  }

  set text "1 cell, [dict size $bits] signal pins ($stream on the streams) and $supply_pins supply pins,"
  append text " [dict get $counts setup] setup, [dict get $counts hold] hold and [dict get $counts {Reg Clk to Q}] clock-to-output arcs,"
  append text [format " worst setup %.1f ps (%s), worst hold %.1f ps (%s)," {*}$worst_setup {*}$worst_hold]
  append text [format " clock to output %.1f to %.1f ps" [tcl::mathfunc::min {*}$output_delays] [tcl::mathfunc::max {*}$output_delays]]
  foreach clock {core_clk axi_clk} {
    set values [dict get $insertion $clock]
    append text [format ", %s insertion %.1f to %.1f ps" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  result $key 1 $text
  return [tcl::mathfunc::min {*}$output_delays]
}

# LEF abstract against the database: size, every signal pin as placed, the
# supply pins over the M8 and M9 straps and the obstructions on M1 to M7.
proc check_lef {} {
  set key views_lef
  set file $::views_dir/$::design.lef
  if {![file readable $file]} {
    result $key 0 "$file missing"
    return
  }
  if {[catch {read_lef $file} message]} {
    result $key 0 "read_lef failed: $message"
    return
  }
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    result $key 0 "no macro $::design in $file"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set problems {}
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
  }

  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $shapes]
  }

  set sides {}
  set straps {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      lappend problems "no pin $name"
      continue
    }
    lassign [dict get $pins $name] type direction shapes
    dict unset pins $name
    set net [$bterm getNet]
    set net_type [$net getSigType]
    if {$type ne $net_type || $direction ne [$bterm getIoType]} {
      lappend problems "$name is $type $direction, not $net_type [$bterm getIoType]"
    }

    # supply pins: every M8 and M9 strap of the net, and nothing else
    if {$net_type in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      if {$layers ne {M8 M9}} {
        lappend problems "$name on $layers, not on M8 and M9"
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} continue
          set shape [list $layer [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
          dict incr straps $name
          if {$shape ni $shapes} {
            lappend problems "$name has no pin over its $layer strap at [lrange $shape 1 end]"
          }
        }
      }
      continue
    }

    # signal pins: the placed shapes, each on one edge of the die
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      }
    }
    if {[lsort $shapes] ne [lsort $placed] || $placed eq ""} {
      lappend problems "$name at {$shapes}, placed at {$placed}"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer left bottom right top
      set edges {}
      if {$left == 0} { lappend edges west }
      if {$right == [$die dx]} { lappend edges east }
      if {$bottom == 0} { lappend edges south }
      if {$top == [$die dy]} { lappend edges north }
      if {[llength $edges] != 1} {
        lappend problems "$name touches [expr {$edges eq "" ? "no edge" : $edges}]"
      } else {
        dict incr sides $edges
      }
    }
  }
  dict for {name value} $pins {
    lappend problems "pin $name is no port of the block"
  }
  foreach name {VDD VSS} {
    if {![dict exists $straps $name]} {
      lappend problems "no M8 or M9 strap of $name in the database"
    }
  }

  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
      lappend layers $layer
    } else {
      lappend problems "obstruction on $layer covers part of the block"
    }
  }
  if {[lsort $layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend problems "whole-block obstructions on [lsort $layers], not on M1 to M7"
  }

  if {$problems ne ""} {
    result $key 0 "[llength $problems] problems: [lrange $problems 0 4]"
    return
  }
  set counts [lmap side {west east south north} {
    expr {[dict exists $sides $side] ? "$side [dict get $sides $side]" : "$side 0"}
  }]
  result $key 1 [format "%g x %g um, %d signal pins as placed (%s), VDD and VSS over their %d and %d M8 and M9 straps, whole-block obstructions on M1 to M7" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [tcl::mathop::+ {*}[dict values $sides]] \
    [join $counts {, }] [dict get $straps VDD] [dict get $straps VSS]]
}

# Returns {master count} of the instances in a netlist and whether its module
# has supply ports.
proc verilog_counts {file masters} {
  set handle [open $file]
  set header ""
  while {[gets $handle line] >= 0} {
    append header $line
    if {[string first ";" $line] >= 0} break
  }
  set supply [expr {[regexp {[(,]\s*VDD\s*[,)]} $header] && [regexp {[(,]\s*VSS\s*[,)]} $header]}]
  set counts {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(} $line -> master] && [dict exists $masters $master]} {
      dict incr counts $master
    }
  }
  close $handle
  return [list $counts $supply]
}

# Both netlists against the database, instance by instance count of each
# master: the plain one without taps and fill or supply ports, the other
# with them.
proc check_netlists {} {
  set key views_netlists
  set physical [split [string trim [exec cat $::platform_dir/physical_cells.txt]] "\n"]
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set masters [$master getName] 1
    }
  }
  set all {}
  set logic {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    dict incr all $name
    if {$name ni $physical} {
      dict incr logic $name
    }
  }
  set problems {}
  set text {}
  foreach {file expected with_supply} [list $::views_dir/$::design.v $logic 0 $::views_dir/${::design}_pg.v $all 1] {
    if {![file readable $file]} {
      lappend problems "$file missing"
      continue
    }
    lassign [verilog_counts $file $masters] counts supply
    set differ {}
    foreach name [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
      set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
      set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
      if {$found != $want} {
        lappend differ "$name $found for $want"
      }
    }
    if {$differ ne ""} {
      lappend problems "[file tail $file]: [llength $differ] masters differ: [lrange $differ 0 3]"
    }
    if {$supply != $with_supply} {
      lappend problems "[file tail $file] [expr {$supply ? "has" : "lacks"}] supply ports"
    }
    set physical_count 0
    foreach name $physical {
      if {[dict exists $counts $name]} {
        incr physical_count [dict get $counts $name]
      }
    }
    lappend text "[file tail $file] [tcl::mathop::+ {*}[dict values $counts]] instances ($physical_count taps and fill)"
  }
  if {$problems ne ""} {
    result $key 0 [join $problems "; "]
  } else {
    result $key 1 "[join $text {, }], as in the database, supply ports only in the second"
  }
}

proc open_views_netlist {} {
  set netlist $::views_dir/$::design.v
  if {![file readable $netlist]} {
    error "no netlist $netlist"
  }
  read_platform_lefs
  read_libraries $::corners
  read_verilog $netlist
  link_design $::design
}

# Reads an SDC and returns the warnings that it gave.
proc read_constraints {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  if {$status} {
    error "read_sdc $file failed: $message"
  }
  return [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
}

proc write_constraints {} {
  set file $::views_dir/check_$::step.sdc.tmp
  write_sdc -no_timestamp -digits 3 $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

# Clock periods of a mode in ps, from the specification's limits
proc specified_clocks {mode} {
  set handle [open signoff/$::design.limits.toml]
  set text [read $handle]
  close $handle
  set clocks {}
  foreach table [lrange [split [string map {"\[\[timing.clock\]\]" \x01} $text] \x01] 1 end] {
    set table [lindex [split [string map {"\n\[" \x02} $table] \x02] 0]
    if {![regexp {\nname\s*=\s*([^\n]+)} $table -> names] || ![regexp {\nmodes\s*=\s*([^\n]+)} $table -> table_modes] \
      || ![regexp {\nperiod_ns\s*=\s*([0-9.]+)} $table -> period]} {
      error "unreadable clock table in signoff/$::design.limits.toml: $table"
    }
    if {$mode ni [regexp -all -inline {\w+} $table_modes]} continue
    foreach name [regexp -all -inline {\w+} $names] {
      dict set clocks $name [expr {$period * 1000.0}]
    }
  }
  if {$clocks eq ""} {
    error "no clock of mode $mode in signoff/$::design.limits.toml"
  }
  return $clocks
}

# A mode's SDC on the plain netlist: read without a warning and written back
# unchanged, the specified clock periods, the test pins held as the mode
# needs, and a delay at both edges on every other port.
proc check_mode_sdc {mode held} {
  set key views_sdc_$mode
  set file $::views_dir/${::design}_$mode.sdc
  if {![file readable $file]} {
    result $key 0 "$file missing"
    return
  }
  if {[catch {read_constraints $file} warnings]} {
    result $key 0 $warnings
    return
  }
  if {$warnings ne ""} {
    result $key 0 "[llength $warnings] warnings reading $file: [lrange $warnings 0 2]"
    return
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set problems {}

  # Written back, the lines may come in another order, since the derates of
  # the macros follow the order of a hash table.
  set balance {}
  foreach line [split $text "\n"] {
    dict incr balance $line
  }
  foreach line [split [write_constraints] "\n"] {
    dict incr balance $line -1
  }
  set changed [dict keys [dict filter $balance value {[1-9]*}]]
  set added [dict keys [dict filter $balance value {-*}]]
  if {$changed ne "" || $added ne ""} {
    lappend problems "written back, [llength $changed] lines lost and [llength $added] new, such as '[lindex $changed 0]' and '[lindex $added 0]'"
  }

  # clocks
  set periods {}
  set port_clocks {}
  foreach {-> name period port} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+).*\[get_ports \{(\S+)\}\]$} $text] {
    dict set periods $name $period
    dict set port_clocks $port $name
  }
  foreach {-> name source divide} [regexp -all -inline -line {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -divide_by (\d+) } $text] {
    if {![dict exists $port_clocks $source]} {
      lappend problems "$name divides $source, which carries no clock"
      continue
    }
    dict set periods $name [expr {[dict get $periods [dict get $port_clocks $source]] * $divide}]
  }
  set clock_text {}
  dict for {name period} [specified_clocks $mode] {
    if {![dict exists $periods $name]} {
      lappend problems "no clock $name"
    } elseif {abs([dict get $periods $name] - $period) > 0.5} {
      lappend problems "$name period [dict get $periods $name] ps, specified $period"
    } else {
      lappend clock_text [format "%s %g ps" $name $period]
    }
  }

  # test pins
  set cases {}
  foreach {-> value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $text] {
    dict set cases $port $value
  }
  dict for {port value} $held {
    if {![dict exists $cases $port] || [dict get $cases $port] ne $value} {
      lappend problems "$port not held at $value"
    }
  }

  # port delays
  set delays {}
  foreach {-> kind options port} [regexp -all -inline -line {^set_(input|output)_delay (.*) \[get_ports \{(\S+)\}\]$} $text] {
    foreach side {min max} {
      if {[string first "-$side " $options] >= 0 || ([string first "-min " $options] < 0 && [string first "-max " $options] < 0)} {
        dict set delays $kind/$port/$side 1
      }
    }
  }
  set missing {}
  set ports 0
  foreach {kind objects} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach object $objects {
      set port [get_full_name $object]
      if {$kind eq "input" && [dict exists $cases $port]} continue
      incr ports
      foreach side {min max} {
        if {![dict exists $delays $kind/$port/$side]} {
          lappend missing "$port $side"
        }
      }
    }
  }
  if {$missing ne ""} {
    lappend problems "[llength $missing] port delays missing: [lrange $missing 0 3]"
  }

  if {$problems ne ""} {
    result $key 0 "[llength $problems] problems: [lrange $problems 0 3]"
    return
  }
  set case_text [lmap {port value} $cases {list $port $value}]
  result $key 1 "read on [file tail $::views_dir/$::design.v] without a warning and written back unchanged; [join $clock_text {, }] as specified; [join $case_text {, }] held; $ports ports with delays at both edges"
}

# Each corner's SPEF on the plain netlist: every driver annotated whole, or
# driving nothing (unread inputs, unused macro outputs, the tree's load cells).
proc check_spef {corner} {
  set key views_spef_$corner
  set file [spef_file $corner]
  if {![file readable $file]} {
    result $key 0 "$file missing"
    return
  }
  sta::redirect_string_begin
  set status [catch {read_spef -corner $corner $file} message]
  set log [sta::redirect_string_end]
  if {$status} {
    result $key 0 "read_spef failed: $message"
    return
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $log]
  if {$warnings ne ""} {
    result $key 0 "[llength $warnings] warnings reading $file: [lrange $warnings 0 2]"
    return
  }
  lassign [parasitic_annotation $corner] none partly names
  set loaded {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded "$name (not found)"
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  if {$partly > 0 || $loaded ne ""} {
    result $key 0 "$partly drivers partly annotated, [llength $loaded] unannotated with loads: [lrange $loaded 0 4]"
    return
  }
  result $key 1 "every driver annotated whole on [file tail $::views_dir/$::design.v] but $none that drive nothing"
}

# The model's constraints as read: write_timing_model would count a driving
# cell or drive resistance on an input into every arc of the model.
proc check_model_sdc {} {
  set key views_model_sdc
  set file constraints/jmd_views.sdc
  if {[catch {read_constraints $file} warnings]} {
    result $key 0 $warnings
    return
  }
  if {$warnings ne ""} {
    result $key 0 "[llength $warnings] warnings reading $file: [lrange $warnings 0 2]"
    return
  }
  set drives [regexp -all -inline -line {^set_(?:driving_cell|drive)\s.*$} [write_constraints]]
  if {$drives ne ""} {
    result $key 0 "[llength $drives] inputs driven: [lrange $drives 0 1]"
    return
  }
  result $key 1 "$file sets no driving cell or drive resistance on the [llength [all_inputs]] inputs"
}

set failed 0
switch $step {
  check {
    set least {}
    foreach corner $corners {
      lappend least $corner [check_corner $corner]
    }

    # A fast view whose least clock-to-output is not below the slow one's shows
    # the corners mixed up. Insertion is not compared, because on an unbuffered
    # clock net the larger pin capacitance of the fast libraries made it longer.
    set order {}
    foreach {corner delay} $least {
      if {$delay eq ""} {
        set order ""
        break
      }
      lappend order [format "%s %.1f" $corner $delay]
    }
    if {$order eq ""} {
      result views_corner_order 0 "not every view was read"
    } else {
      set ok [expr {[dict get $least fast] < [dict get $least typical] && [dict get $least typical] < [dict get $least slow]}]
      result views_corner_order $ok "least clock-to-output in ps: [join $order {, }]"
    }

    if {![file readable $views_db]} {
      result views_lef 0 "no database $views_db"
      result views_netlists 0 "no database $views_db"
    } else {
      read_db $views_db
      check_lef
      check_netlists
    }
  }
  check_func {
    open_views_netlist
    check_mode_sdc func {scan_en 0 test_mode 0}
  }
  check_shift {
    open_views_netlist
    check_mode_sdc shift {scan_en 1}
  }
  check_model {
    open_views_netlist
    foreach corner $corners {
      check_spef $corner
    }
    check_model_sdc
  }
}
elapsed $step
exit [expr {$failed > 0}]
