source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 4_cts

load_stage 3_place {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# CLOCK TREE
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
reread_constraints

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_shift_mode $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage $build_dir/$stage
report_clock_skew -setup > [report_file $build_dir/$stage clock_skew]
report_clock_sinks $build_dir/$stage clk SS
report_shift_mode $build_dir/$stage
write_metric $build_dir/$stage hold_buffer_area_um2 [format %.1f [hold_buffer_area]]
save_stage $stage
