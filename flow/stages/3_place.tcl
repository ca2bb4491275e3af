source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage [expr {[flow_env CI_ONLY 0] ? "ci_place" : "3_place"}]

load_stage 2_floorplan SS
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# FIRST PLACEMENT
# Only to give the scan registers a location for stitching
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
scan_stitch_chains $scan_chains scan_in scan_out $scan_buffer $scan_order
buffer_tree scan_en $scan_enable_buffer $scan_enable_fanout
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}
estimate_parasitics -placement
repair_design
global_connect
report_stage $build_dir/$stage/global_place

# CI CHECKS
set failures [setup_failures $build_dir/$stage/global_place $untimed_endpoints]
lappend failures {*}[memory_placement_failures]
lappend failures {*}[supply_failures 0]
report_failures $failures

# LEGALIZATION
detailed_placement
check_placement -verbose
if {[flow_env CI_ONLY 0]} {
  save_stage $stage
  exit
}
optimize_mirroring
check_placement -verbose
report_failures [supply_failures]
estimate_parasitics -placement
report_stage $build_dir/$stage
save_stage $stage
