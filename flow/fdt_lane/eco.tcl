source flow/lib/hold.tcl

# OPEN THE ROUTED DESIGN
remove_fillers
set routed_nets [net_signatures]
global_route -start_incremental

# LAST VIOLATIONS
remove_hold_cells_on_setup_misses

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

# SHIFT-MODE HOLD
# Each scan input that still misses hold gets a delay cell of its own, which
# leaves the functional loads of the same register output alone.
enter_shift_mode
repair_design
reread_constraints
pad_hold_misses shift $hold_margin {}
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
