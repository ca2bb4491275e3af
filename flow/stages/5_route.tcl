source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 5_route

load_stage 4_cts {SS FF}
estimate_parasitics -placement
reread_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/$stage/congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_stage $build_dir/$stage/global_route

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
if {![info exists hold_repair_at_global_route] || $hold_repair_at_global_route} {
  repair_timing -hold -hold_margin $hold_margin
  repair_shift_mode $hold_margin
}
detailed_placement
global_route -end_incremental

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/$stage/drc.rpt -droute_end_iter 64 -verbose 0
check_antennas -report_file $build_dir/$stage/antenna.rpt

# Extraction drops the router's patches, so the database is written first
save_stage $stage
extract_routed $build_dir/$stage/$stage.spef
report_stage $build_dir/$stage
