source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl
source flow/lib/top_clock.tcl

# One corner a session, the functional mode, both levels' routed netlists
# with each lane placement under its own copy of the lane's parasitics
set corner [flow_env CORNER]
set top_dir [flow_env FLAT_TOP_DIR build/fdt_top/6_final]
set lane_dir [flow_env FLAT_LANE_DIR build/fdt_lane/6_final]
set out_dir [flow_env CLOCK_OUT build/fdt_top/clock_closure]
file mkdir $out_dir

set inputs [list $lane_dir/final.v $top_dir/final.v $top_dir/final_$corner.spef $lane_dir/final_$corner.spef \
  [dict get $lane_latency $corner]]
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "clock closure: $file is missing or empty"
  }
}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design fdt_top
read_spef $top_dir/final_$corner.spef
foreach lane $lane_instances {
  read_spef -path $lane $lane_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SINKS
# Rising-edge registers and memory clock pins, by group. Clock gates and the
# divider are no sinks, and clk_ctl's registers are a group of their own.
proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock closure: no arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc sink_group {name lanes} {
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

set control_pins [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk_ctl] -edge_triggered -clock_pins] {
  dict set control_pins [get_full_name $pin] [late_arrival $pin]
}
set groups [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[dict exists $control_pins $name] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  if {[llength [lmap pattern $divider_registers {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    continue
  }
  dict lappend groups [sink_group $name $lane_instances] [late_arrival $pin]
}
set memories {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -quiet [get_full_name $cell]/clk]
  if {$pin eq ""} {
    error "clock closure: memory [get_full_name $cell] has no clk pin"
  }
  set group [sink_group [get_full_name $cell] $lane_instances]
  if {$group eq "top"} {
    lappend memories [get_full_name $cell] [late_arrival $pin]
  } else {
    dict lappend groups $group [late_arrival $pin]
  }
}
foreach group [concat top $lane_instances] {
  if {![dict exists $groups $group]} {
    error "clock closure: no registers found in $group"
  }
}

# HOLD AND HOLD BUFFERS
proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc cell_area {cell} {
  return [get_property [get_lib_cells -of_objects $cell] area]
}

# Hold buffers of the top in front of the given input pins, walked back
# through the chain of buffers that drives each one
proc hold_buffers_before {pins} {
  set found [dict create]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
      set driver [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        expr {[get_property $pin is_hierarchical] ? [continue] : $pin}
      }]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match hold* [get_full_name $cell]]} {
        break
      }
      dict set found [get_full_name $cell] [cell_area $cell]
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return [tcl::mathop::+ 0.0 {*}[dict values $found]]
}

set top_area 0.0
set top_hold_area 0.0
set lane_hold_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical] || [string match fakeram* $ref]} {
    continue
  }
  if {[string match FILLER* $ref] || [string match TAPCELL* $ref] || [string match DECAP* $ref]} {
    continue
  }
  set area [cell_area $cell]
  set top_area [expr {$top_area + $area}]
  if {[string match hold* [get_full_name $cell]]} {
    set top_hold_area [expr {$top_hold_area + $area}]
  }
}
set lane_area 0.0
foreach cell [get_cells [lindex $lane_instances 0]/*] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref] || [string match FILLER* $ref] || [string match TAPCELL* $ref] || [string match DECAP* $ref]} {
    continue
  }
  set area [cell_area $cell]
  set lane_area [expr {$lane_area + $area}]
  if {[string match hold* [get_property $cell name]]} {
    set lane_hold_area [expr {$lane_hold_area + $area}]
  }
}

# RECORD
set core_mean [mean [dict get $groups top]]
set all_sinks [concat {*}[dict values $groups] [dict values $memories]]
set control [dict values $control_pins]
set rows {}
proc add_row {name arrivals core_mean hold top_hold lane_hold} {
  upvar rows rows
  lappend rows [list $name [tcl::mathfunc::max {*}$arrivals] [expr {[mean $arrivals] - $core_mean}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $hold $top_hold $lane_hold]
}
add_row "core registers" [dict get $groups top] $core_mean \
  [worst_hold -to [all_registers -data_pins -clock clk]] $top_hold_area ""
add_row "clk_ctl registers" $control $core_mean [worst_hold -to [all_registers -data_pins -clock clk_ctl]] "" ""
set link_patterns {band_* hit_* csc_*}
foreach lane $lane_instances {
  set links [get_pins [lmap pattern $link_patterns {string cat $lane/ $pattern}]]
  set inputs [get_pins [lmap pattern $link_patterns {string cat $lane/ $pattern}] -filter "direction == input"]
  add_row $lane [dict get $groups $lane] $core_mean [worst_hold -through $links] \
    [hold_buffers_before $inputs] $lane_hold_area
}
foreach {memory arrival} $memories {
  set inputs [get_pins $memory/* -filter "direction == input"]
  add_row $memory [list $arrival] $core_mean [worst_hold -to $inputs] [hold_buffers_before $inputs] ""
}

set path $out_dir/clock_closure_$corner.rpt
set out [open $path w]
puts $out "Clock closure at $corner, functional mode, flat: $top_dir and $lane_dir under each lane"
puts $out "written by scripts/clock_closure_flat.tcl"
puts $out [format "%-36s %10s %10s %10s %10s %10s %10s" sink insertion "vs core" spread hold "top hold" "own hold"]
puts $out [format "%-36s %10s %10s %10s %10s %10s %10s" "" ps ps ps ps um2 um2]
proc cell_text {value format} {
  return [expr {$value eq "" ? "-" : [format $format $value]}]
}
foreach row $rows {
  lassign $row name insertion offset spread hold top_hold lane_hold
  puts $out [format "%-36s %10.1f %10.1f %10.1f %10s %10s %10s" [string map {\\ ""} $name] $insertion $offset $spread \
    [cell_text $hold %.1f] [cell_text $top_hold %.1f] [cell_text $lane_hold %.1f]]
}

# Figures against the targets
set insertion [tcl::mathfunc::max {*}$all_sinks]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_sinks]}]
set control_insertion [tcl::mathfunc::max {*}$control]
set control_skew [expr {$control_insertion - [tcl::mathfunc::min {*}$control]}]
set hold_pct [expr {100.0 * $top_hold_area / $top_area}]
puts $out ""
puts $out [format "core mean %.1f ps over %d top registers" $core_mean [llength [dict get $groups top]]]
puts $out [format "insertion %.1f ps, skew %.1f ps over %d flops and memory clock pins" $insertion $skew [llength $all_sinks]]
puts $out [format "clk_ctl insertion %.1f ps, skew %.1f ps over %d registers" $control_insertion $control_skew [llength $control]]
puts $out [format "hold buffers: top %.1f um2 of %.1f um2 (%.2f%%), each lane %.1f um2 of %.1f um2 (%.2f%%)" \
  $top_hold_area $top_area [expr {100.0 * $top_hold_area / $top_area}] \
  $lane_hold_area $lane_area [expr {100.0 * $lane_hold_area / $lane_area}]]

# LANE BUDGETS
# One latency and one set of link budgets are handed to every placement. The
# inputs must arrive within the budget after the lane's mean register clock,
# and the outputs must leave the top that much before the next one.
set period [get_property [get_clocks clk] period]
set budget 420.0
puts $out ""
puts $out [format "%-10s %9s %9s %9s %9s %9s %9s %9s %9s" lane "pin slew" "handed" measured "in used" "in slack" "out used" "out slack" "link hold"]
puts $out [format "%-10s %9s %9s %9s %9s %9s %9s %9s %9s" "" ps ps ps ps ps ps ps ps]
set failures {}
foreach lane $lane_instances {
  set pin_arrival [late_arrival [get_pins $lane/clk]]
  set slew [get_property [get_pins $lane/clk] slew_max_rise]
  set handed [lane_register_latency [dict get $lane_latency $corner] $slew]
  set lane_mean [mean [dict get $groups $lane]]
  set measured [expr {$lane_mean - $pin_arrival}]
  set in_used -1e9
  foreach pin [get_pins [list $lane/band_* $lane/hit_ready $lane/csc_*] -filter "direction == input"] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne "" && $arrival ne "-INF" && $arrival ne "INF"} {
        set in_used [expr {max($in_used, $arrival - $lane_mean)}]
      }
    }
  }
  set out_used -1e9
  foreach pin [get_pins [list $lane/band_ready $lane/hit_*] -filter "direction == output"] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {$arrival ne "" && $slack ne "" && $slack ne "INF" && $arrival ne "-INF"} {
        set out_used [expr {max($out_used, $period + $lane_mean - ($arrival + $slack))}]
      }
    }
  }
  if {$in_used < -1e8 || $out_used < -1e8} {
    lappend failures "$lane: no timed link pin"
    continue
  }
  set hold [lindex [lsearch -index 0 -inline $rows $lane] 4]
  puts $out [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $lane $slew $handed $measured \
    $in_used [expr {$budget - $in_used}] $out_used [expr {$budget - $out_used}] [cell_text $hold %.1f]]
  if {abs($measured - $handed) > 5} {
    lappend failures [format "%s: lane registers %.1f ps after the pin, the handed latency gives %.1f" $lane $measured $handed]
  }
  if {$in_used > $budget || $out_used > $budget} {
    lappend failures [format "%s: link budget used %.1f in, %.1f out, of %.0f ps" $lane $in_used $out_used $budget]
  }
}
close $out
set in [open $path]
puts [read $in]
close $in

# TARGETS
if {$insertion > 595} {
  lappend failures [format "insertion delay %.1f ps is over 595 ps" $insertion]
}
if {$skew > 100} {
  lappend failures [format "skew %.1f ps over flops and memory clock pins is over 100 ps" $skew]
}
if {$control_insertion > 714} {
  lappend failures [format "clk_ctl insertion delay %.1f ps is over 714 ps" $control_insertion]
}
if {$control_skew > 100} {
  lappend failures [format "clk_ctl skew %.1f ps is over 100 ps" $control_skew]
}
foreach row $rows {
  set hold [lindex $row 4]
  if {$hold ne "" && $hold < 0} {
    lappend failures [format "%s: hold slack %.1f ps" [lindex $row 0] $hold]
  }
}
if {$hold_pct >= 10} {
  lappend failures [format "hold buffers take %.1f%% of the cell area" $hold_pct]
}
report_failures $failures
