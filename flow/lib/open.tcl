source flow/jmd/setup.tcl
source $platform_dir/platform.tcl
source flow/jmd/margins.tcl

set_thread_count 4
file mkdir $report_dir
source $kit_dir/liberty_suppressions.tcl

# kit cells come first, so the constraints take their units (ps, fF)
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# needs a linked design
proc apply_platform {} {
  source $::platform_dir/dont_use.tcl
  source $::platform_dir/rc.tcl
}

# needs the routing tracks
proc apply_layers {} {
  source $::platform_dir/layers.tcl
}

proc open_stage {stage {corners {slow fast}}} {
  read_libraries $corners
  read_db $::build_dir/$stage.odb
  apply_platform
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    apply_layers
  }
  read_sdc $::flow_sdc
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read from the parasitics loaded at the time. Read before
# the wires, they took another reference register than sign-off does, and
# port paths read 26 ps better than at sign-off (run 007).
proc read_constraints_again {} {
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

proc report_stage {stage} {
  set base $::report_dir/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $base.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt
  set handle [open $base.summary.txt w]
  puts $handle "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $handle "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  puts $handle "instances [llength [get_cells *]]"
  puts $handle "area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  close $handle
  report_design_area
  report_wns
  report_tns
}
