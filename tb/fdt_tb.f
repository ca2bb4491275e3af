-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fdt_pkg.sv
rtl/common/fdt_clock_div.sv
rtl/common/fdt_clock_gate.sv
rtl/common/fdt_clock_mux.sv
rtl/common/fdt_reset_sync.sv
rtl/common/fdt_sram_256x128.sv
rtl/common/fdt_sram_256x64.sv
rtl/common/fdt_sram_64x256.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram_256x128.sv
sim/macros/fakeram_256x64.sv
rtl/lane/fdt_lane_band_rx.sv
rtl/lane/fdt_lane_builder.sv
rtl/lane/fdt_lane_cascade_mem.sv
rtl/lane/fdt_lane_evaluator.sv
rtl/lane/fdt_lane_extract.sv
rtl/lane/fdt_lane_integral_mem.sv
rtl/lane/fdt_lane_sequencer.sv
rtl/lane/fdt_lane_sqrt.sv
rtl/lane/fdt_lane_square_sum.sv
rtl/lane/fdt_lane_variance.sv
rtl/lane/fdt_lane_walker.sv
rtl/lane/fdt_lane.sv
rtl/top/fdt_band_gen.sv
rtl/top/fdt_box_send.sv
rtl/top/fdt_clock_reset.sv
rtl/top/fdt_ctl_regs.sv
rtl/top/fdt_frame_ctl.sv
rtl/top/fdt_group.sv
rtl/top/fdt_hit_merge.sv
rtl/top/fdt_lane_port.sv
rtl/top/fdt_mac.sv
rtl/top/fdt_noc_read.sv
rtl/top/fdt_scale_table.sv
rtl/top/fdt_staging.sv
rtl/top/fdt_tracker.sv
rtl/top/fdt_top.sv
tb/fdt_noc_slave.sv
tb/fdt_port_checks.sv
tb/fdt_memory_checks.sv
tb/fdt_staging_checks.sv
tb/fdt_tb.sv
