source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 5_balance

# One corner only: with two loaded, the clock arrivals of the gated trees
# were read far from those of a session of one corner.
load_stage 5_route SS
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
extract_routed $build_dir/$stage/routed.spef

source flow/$design/balance.tcl

save_stage $stage
