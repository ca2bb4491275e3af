proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

proc liberty_files {corner} {
  set files {}
  foreach vt $::threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # One file a group: the kit ships a second, later SIMPLE view at FF
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $::macro_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  return $files
}

# Libraries for one corner, or one scene a corner when several are named
proc read_kit {corners} {
  set ::session_corners $corners
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }
  if {[llength $corners] == 1} {
    foreach lib [liberty_files [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Port delays count from a register at the mean clock arrival, which the
# constraints pick when read. They are read again once the parasitics change.
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Shift mode, with scan_en left free so that both the chains and the enable
# tree are held to hold; the functional constraints come back afterwards.
proc enter_shift_mode {} {
  set ::clock_tree_built 1
  read_sdc $::shift_sdc_file
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# In the functional mode scan_en is a constant, so its tree gets no slew
# repair there; it gets it here with the hold repair of the shift paths.
proc repair_shift_mode {margin} {
  enter_shift_mode
  repair_design
  repair_timing -hold -hold_margin $margin
  reread_constraints
}

proc report_shift_mode {dir} {
  enter_shift_mode
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end > [report_file $dir shift_hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $dir shift_electrical]
  write_metric $dir shift_setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
  write_metric $dir shift_hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
  write_metric $dir shift_hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  reread_constraints
}

# With several corners in one session, extraction is seen to reach one corner
# only, so the result is written out and read back for each of them.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $::session_corners] == 1} {
    read_spef $spef
  } else {
    foreach corner $::session_corners {
      read_spef -corner $corner $spef
    }
  }
  reread_constraints
}

proc set_parasitic_model {} {
  source $::platform/setRC.tcl
  set_wire_rc -signal -layer $::signal_rc_layer
  set_wire_rc -clock -layer $::clock_rc_layer
}

# Previous stage's database with constraints and wire model. Port delays in the
# constraints follow the clock tree once it is built.
proc load_stage {stage corners} {
  read_kit $corners
  read_db $::build_dir/$stage/$stage.odb
  set_dont_use $::repair_dont_use
  set ::clock_tree_built [expr {$stage in {4_cts 5_route 5_eco 6_final}}]
  read_sdc $::sdc_file
  set_parasitic_model
}

proc save_stage {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
  write_verilog $dir/$stage.v
}

proc report_file {dir name} {
  file mkdir $dir
  return $dir/$name.rpt
}

proc fill_cell {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

# Utilization as the specification counts it: cells, taps and macros over the core
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[fill_cell $master]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {$used / $core_area}]
}

proc write_metric {dir key value} {
  file mkdir $dir
  set out [open $dir/metrics.txt a]
  puts $out [format "%-28s %s" $key $value]
  close $out
}

# Timing, area and electrical summary into a stage's report folder
proc report_stage {dir} {
  file delete $dir/metrics.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file $dir setup]
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end > [report_file $dir setup_endpoints]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > [report_file $dir hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $dir electrical]
  report_design_area > [report_file $dir area]
  # The timer keeps seconds internally
  write_metric $dir setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
  write_metric $dir setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  write_metric $dir hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
  write_metric $dir hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  write_metric $dir utilization_pct [format %.1f [expr {100.0 * [core_utilization]}]]
  write_metric $dir cell_area_um2 [format %.1f [cell_area]]
  write_metric $dir cells [llength [get_cells *]]
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [fill_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}
