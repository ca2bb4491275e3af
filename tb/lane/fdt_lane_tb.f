-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/fdt_pkg.sv
rtl/common/fdt_clock_gate.sv
rtl/common/fdt_sram_256x128.sv
rtl/common/fdt_sram_64x256.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram_256x128.sv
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
tb/lane/fdt_lane_tb.sv
