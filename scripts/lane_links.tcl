source flow/lib/flow.tcl
source flow/fdt_top/setup.tcl
set corner [flow_env CORNER]
set flat [expr {[flow_env VIEW] eq "flat"}]
set top_dir [flow_env LINKS_TOP_DIR build/fdt_top/6_final]
set out_file [flow_env LINKS_OUT]
set lane_dir build/fdt_lane/6_final
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
# DESIGN
if {$flat} {
  foreach lib [liberty_files $corner] { read_liberty $lib }
  read_verilog $lane_dir/final.v
  read_verilog $top_dir/final.v
  link_design fdt_top
  read_spef $top_dir/final_$corner.spef
  foreach lane $lane_instances { read_spef -path $lane $lane_dir/final_$corner.spef }
} else {
  read_kit $corner
  read_db $top_dir/6_final.odb
  read_spef $top_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$flat} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}
# LINK SLACKS
# Worst setup and hold slack through each group of a placement's pins, with
# the lane read as its timing model or as its routed netlist
proc worst {delay pins} {
  set p [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
  if {[llength $p] == 0} { return "-" }
  return [format %.1f [get_property [lindex $p 0] slack]]
}
set out [open $out_file w]
foreach lane $lane_instances {
  foreach group {band_data* band_valid band_ready hit_data* hit_valid hit_ready csc_* rst_n scan_out*} {
    set pins [get_pins -quiet $lane/$group]
    if {$pins eq ""} continue
    puts $out [format "%s %s %s %s" $lane $group [worst max $pins] [worst min $pins]]
  }
}
close $out
