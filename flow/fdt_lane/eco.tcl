# OPEN THE ROUTED DESIGN
remove_fillers
set routed_nets [net_signatures]
global_route -start_incremental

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
repair_shift_mode $hold_margin
set block [ord::get_db_block]
foreach name $untouched {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# REROUTE
destroy_changed_wires $routed_nets
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/$stage/drc.rpt -droute_end_iter 64 -verbose 0
