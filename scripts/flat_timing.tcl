source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl

# One mode and one corner a session, as the sign-off reads them
set mode [flow_env MODE]
set corner [flow_env CORNER]
set top_dir [flow_env FLAT_TOP_DIR build/fdt_top/6_final]
set lane_dir [flow_env FLAT_LANE_DIR build/fdt_lane/6_final]
set out_dir [flow_env FLAT_OUT build/fdt_top/flat]/$mode/$corner
file mkdir $out_dir
set constraints [dict create func $sdc_file shift $shift_sdc_file]
if {![dict exists $constraints $mode]} {
  error "flat: no constraints for mode $mode"
}

set inputs [list $lane_dir/final.v $top_dir/final.v $top_dir/final_$corner.spef $lane_dir/final_$corner.spef]
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat: $file is missing or empty"
  }
}

# LIBRARIES
# Both levels' memories by their Liberty. The lane is read as its netlist,
# never as its abstract.
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# NETLISTS
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design fdt_top

# PARASITICS
# The top's file stops at the lane pins, and each lane placement gets the
# lane's own file under its instance.
read_spef $top_dir/final_$corner.spef
foreach lane $lane_instances {
  read_spef -path $lane $lane_dir/final_$corner.spef
}
set annotation [report_file $out_dir annotation]
report_parasitic_annotation -report_unannotated > $annotation

# CONSTRAINTS
# The top's constraints hold across both levels. The lane's cascade memories
# are not in them, so they get the same 10% derate here as in the lane's own.
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# REPORTS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > [report_file $out_dir setup]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > [report_file $out_dir hold]

proc slack_ps {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set setup_wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
set setup_tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
set hold_wns [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
set hold_tns [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

# Link hops of each placement, through the lane's own pins
set out [open [report_file $out_dir flat] w]
puts $out "mode $mode, corner $corner"
puts $out [format "%-22s %10s %10s" "" setup hold]
puts $out [format "%-22s %10s %10s" whole $setup_wns $hold_wns]
set lane_slacks {}
foreach lane $lane_instances {
  set pins [get_pins $lane/*]
  set setup [slack_ps [find_timing_paths -path_delay max -through $pins -group_path_count 1]]
  set hold [slack_ps [find_timing_paths -path_delay min -through $pins -group_path_count 1]]
  puts $out [format "%-22s %10s %10s" "$lane pins" $setup $hold]
  lappend lane_slacks $lane $setup $hold
}

# Port groups, as the hand-off check times the top's views
foreach {group pattern} {noc noc_* box box_* control ctl_* reset rst* scan_in scan_in* scan_out scan_out* forwarded_clock clk_ctl_o} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      continue
    }
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      set slack [slack_ps [find_timing_paths $from_or_to $ports -path_delay $side -group_path_count 1]]
      lappend slacks [expr {$slack eq "" ? "untimed" : $slack}]
    }
    puts $out [format "port %-16s %-9s %6d %10s %10s" $group $direction [llength $ports] {*}$slacks]
  }
}
puts $out [format "setup TNS %s ps, hold TNS %s ps" $setup_tns $hold_tns]
close $out
set in [open [report_file $out_dir flat]]
puts [read $in]
close $in
write_metric $out_dir setup_wns_ps $setup_wns
write_metric $out_dir setup_tns_ps $setup_tns
write_metric $out_dir hold_wns_ps $hold_wns
write_metric $out_dir hold_tns_ps $hold_tns

# TARGETS
set failures {}
set in [open $annotation]
set text [read $in]
close $in
# A driver whose net has no load, such as an unused memory output or a spare
# tie cell, has no wire to extract. Every other one must be annotated.
foreach kind {unannotated "partially unannotated"} {
  if {![regexp "Found (\[0-9\]+) $kind drivers" $text -> count]} {
    lappend failures "parasitics: no count of $kind drivers in $annotation"
  }
}
set loaded {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  lappend failures "parasitics: [llength $loaded] drivers with loads and no parasitics, first [lrange $loaded 0 4]"
}
foreach {value name} [list $setup_wns setup $hold_wns hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend failures "$name: no timed path"
  } elseif {$value < 0} {
    lappend failures "$name: worst slack $value ps"
  }
}
foreach {lane setup hold} $lane_slacks {
  if {$setup eq "" || $hold eq ""} {
    lappend failures "$lane: no timed path through its pins"
  }
}
lappend failures {*}[setup_failures $out_dir [expr {$mode eq "func" ? $untimed_endpoints : {}}]]
report_failures $failures
