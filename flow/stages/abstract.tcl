source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set corner [flow_env CORNER]
set dir $build_dir/abstract
file mkdir $dir

# The views are written from constraints without set_driving_cell, which would
# otherwise add the clock port's driver to every arc.
set views_sdc $dir/${design}_views_$corner.sdc
set in [open $sdc_file]
set out [open $views_sdc w]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $in
close $out

read_kit $corner
read_db $build_dir/6_final/6_final.odb
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final/final_$corner.spef

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}

# CLOCK LATENCY
# The model's clock tree path is the latest register without derates, read at
# the clock pin's slew. The top balances its own registers to the mean late
# arrival of the lane's, so that is written here for a range of pin slews,
# with the latest and earliest beside it.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  error "abstract: no register clock pins on clk"
}
set out [open $dir/${design}_$corner.latency w]
puts $out "# written by flow/stages/abstract.tcl: clk pin slew, then mean, earliest and latest"
puts $out "# register clock arrival in ps, late, with the constraints' derates, [llength $sinks] registers"
foreach slew {0 10 20 30 40 60 80} {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "abstract: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $corner $slew $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $out
