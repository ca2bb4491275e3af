# CORE CLOCK
create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Functional mode: memories enabled, clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan register takes its data input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# LINK PORTS
# A link is one register-to-register hop, and each side of the lane pin gets
# half of the cycle (doc/constraints.rst).
set link_in [get_ports {rst_n band_data* band_valid hit_ready csc_valid csc_addr* csc_data*}]
set link_out [get_ports {band_ready hit_data* hit_valid}]
set_input_delay {*}$core -max 420 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 420 $link_out
set_output_delay {*}$core -min 0 $link_out

# SCAN PORTS
# The chains carry nothing while scan_en is held at 0, but once stitched they
# are timed paths, which get the same split as the links.
set_input_delay {*}$core -max 420 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 420 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
