source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 2_floorplan

# NETLIST
read_kit SS
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_parasitic_model

# FLOORPLAN
source flow/$design/floorplan.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer

# SCAN REGISTERS
set swapped [scan_swap_flops $scan_exclude scan_en]
puts "scan: $swapped registers swapped"
global_connect

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
report_stage $build_dir/$stage
write_metric $build_dir/$stage core_width_um $core_width
write_metric $build_dir/$stage core_height_um $core_height
write_metric $build_dir/$stage scan_registers $swapped
save_stage $stage
