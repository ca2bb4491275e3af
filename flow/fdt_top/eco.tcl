source [file join [file dirname [info script]] .. lib top_clock.tcl]

# OPEN THE ROUTED DESIGN
remove_fillers
global_route -start_incremental

# LANE CLOCK PINS
# Routed wires move the lane pin arrivals apart, so the early lanes are
# padded again to the latest one before any hold repair.
set lane_target [tcl::mathfunc::max {*}[lmap name $lane_instances {clock_arrival $name/clk}]]
foreach name $lane_instances {
  set added [pad_clock_pin $name/clk $lane_target $clock_pad_buffer $clock_balance_tolerance $clock_pad_limit]
  puts [format "eco: %s pin at %.1f ps after %d pad buffers" $name [clock_arrival $name/clk] $added]
}

# LAST VIOLATIONS
# Cells that the repair leaves alone stay locked, so only new and resized ones move
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend untouched [$inst getName]
  }
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set block [ord::get_db_block]
foreach name $untouched {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# REROUTE
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/5_eco/drc.rpt -droute_end_iter 64 -verbose 0
