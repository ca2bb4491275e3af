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

# A block that places a hardened partition names its LEF in lane_lef and its
# Liberty per corner in the dict lane_liberty.
proc partition_liberty {corner} {
  if {![info exists ::lane_liberty]} {
    return {}
  }
  if {![dict exists $::lane_liberty $corner]} {
    error "flow: no partition timing view for corner $corner"
  }
  return [list [dict get $::lane_liberty $corner]]
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }
  if {[info exists ::lane_lef]} {
    read_lef $::lane_lef
    check_partition_pins $::lane_lef
  }
}

# A port drawn twice in an abstract becomes one terminal with two shapes far
# apart. The router reaches one of them and the extractor then finds wire
# that ends at no pin, so such an abstract is refused at once.
proc check_partition_pins {lef} {
  set repeated {}
  foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [llength [$mterm getMPins]] > 1} {
        lappend repeated [$master getName]/[$mterm getName]
      }
    }
  }
  if {[llength $repeated]} {
    error "flow: $lef draws these pins more than once: [lrange $repeated 0 9]"
  }
}

# Libraries for one corner, or one scene a corner when several are named
proc read_kit {corners} {
  set ::session_corners $corners
  read_lefs
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    foreach lib [concat [liberty_files $corner] [partition_liberty $corner]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [liberty_files $corner] [partition_liberty $corner]] {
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
  set ::clock_tree_built [expr {$stage in {4_cts 5_route 5_balance 5_eco 6_final}}]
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

# Die outline clipped to the core box, one box edge at a time. The die can be
# a polygon (an L-shaped top), while the core is kept as its bounding box.
proc clip_to_side {points axis limit keep_above} {
  set kept {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set inside [expr {$keep_above ? [lindex $point $axis] >= $limit : [lindex $point $axis] <= $limit}]
    set next_inside [expr {$keep_above ? [lindex $next $axis] >= $limit : [lindex $next $axis] <= $limit}]
    if {$inside} {
      lappend kept $point
    }
    if {$inside != $next_inside} {
      set other [expr {1 - $axis}]
      set share [expr {double($limit - [lindex $point $axis]) / ([lindex $next $axis] - [lindex $point $axis])}]
      set crossing [expr {[lindex $point $other] + $share * ([lindex $next $other] - [lindex $point $other])}]
      lappend kept [expr {$axis == 0 ? [list $limit $crossing] : [list $crossing $limit]}]
    }
  }
  return $kept
}

proc core_outline_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set points [clip_to_side $points 0 [$core xMin] 1]
  set points [clip_to_side $points 0 [$core xMax] 0]
  set points [clip_to_side $points 1 [$core yMin] 1]
  set points [clip_to_side $points 1 [$core yMax] 0]
  set twice 0.0
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  return [expr {abs($twice) / 2 / $dbu / $dbu}]
}

# Utilization as the specification counts it: cells, taps and macros over the core
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [core_outline_area]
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

# Pins, location and master of every net's cells, to find the nets that an ECO
# touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A routed net whose pins changed or moved keeps its old wire through an
# incremental reroute, and that wire then ends at no pin. Such wires are
# destroyed so that the router draws those nets anew.
proc destroy_changed_wires {before} {
  set count 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count changed nets destroyed"
  return $count
}
