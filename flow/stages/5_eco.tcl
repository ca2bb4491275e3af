source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 5_eco

load_stage [flow_env ECO_FROM 5_route] {SS FF}
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
extract_routed $build_dir/$stage/routed.spef

source flow/$design/eco.tcl

save_stage $stage
extract_routed $build_dir/$stage/$stage.spef
report_stage $build_dir/$stage
