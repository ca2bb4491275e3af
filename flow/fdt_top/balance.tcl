source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib top_floorplan.tcl]
source [file join [file dirname [info script]] .. lib top_clock.tcl]

# GATES AND MEMORIES ON THE ROUTED WIRES
# After routing, the registers behind the gates spread from 454 to 565 ps at
# SS while the placement estimate had every gate within 8 ps, so each gate
# and memory is levelled once more against the core registers' mean on the
# extracted parasitics, in a session of one corner. The taps are left alone.
set block [ord::get_db_block]
set gate_nets {}
foreach tap {clock_tap_gates clock_tap_control_gates} {
  set inst [$block findInst $tap]
  if {$inst ne "NULL"} {
    lappend gate_nets [output_net $inst]
  }
}
set target [tap_mean [$block findNet clock_registers] 0]
set plan [plan_clock_inputs $gate_nets [memory_clock_pins $lane_master] $target \
  $clock_balance_tolerance $clock_pad_delay $clock_pad_limit $clock_feed_limit]
puts [format "clock: %d gates and memories to move against %.1f ps" [llength $plan] $target]

# CHANGES
remove_fillers
set routed_nets [net_signatures]
global_route -start_incremental
set memory_gate_cells [get_cells [lmap gate [memory_gates] {$gate getName}]]
unset_dont_touch [get_cells {clock_memory_* clock_pad_*}]
unset_dont_touch $memory_gate_cells
apply_clock_plan $plan $clock_pad_buffer
puts "clock: [remove_loose_pads] pads left without a load removed"
set_dont_touch [get_cells {clock_memory_* clock_pad_*}]
set_dont_touch $memory_gate_cells

# Only the new pads move
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend untouched $inst
  }
}
detailed_placement
foreach inst $untouched {
  $inst setPlacementStatus PLACED
}

# REROUTE
destroy_changed_wires $routed_nets
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/5_balance/drc.rpt -droute_end_iter 64 -verbose 0
