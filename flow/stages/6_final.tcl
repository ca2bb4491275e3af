source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 6_final

load_stage 5_eco {SS FF}
set dir $build_dir/$stage

# DATABASE AND NETLIST
write_db $dir/final.odb
write_def $dir/final.def
write_verilog $dir/final.v
write_verilog -include_pwr_gnd $dir/final_power.v

# CHECKS
check_placement -verbose
check_antennas -report_file $dir/antenna.rpt

# PARASITICS
# The kit has one extraction rule set, so every corner gets the same file
extract_routed $dir/final_SS.spef
foreach corner {TT FF} {
  file copy -force $dir/final_SS.spef $dir/final_$corner.spef
}

# REPORTS
report_stage $dir
report_clock_sinks $dir clk SS
report_shift_mode $dir
write_metric $dir hold_buffer_area_um2 [format %.1f [hold_buffer_area]]
save_stage $stage
