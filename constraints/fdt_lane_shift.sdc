# CORE CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Test mode holds the memories off and the clock gates open. scan_en stays
# free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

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
set link_in [get_ports {rst_n band_data* band_valid hit_ready csc_valid csc_addr* csc_data*}]
set link_out [get_ports {band_ready hit_data* hit_valid}]
set_input_delay {*}$core -max 420 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 420 $link_out
set_output_delay {*}$core -min 0 $link_out

# SCAN PORTS
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 1500 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 1500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
