# CORE CLOCK
create_clock -name clk -period 5000 [get_ports clk]

# FORWARDED CLOCK
set clock_mux [get_cells -hierarchical *u_clock_ao]
set clock_mux_out [get_pins -of_objects $clock_mux -filter "direction == output"]
# With the divider bypassed, the control registers and clk_ctl_o run on clk
# itself through the bypass cell.
create_generated_clock -name clk_ctl_out -source $clock_mux_out -master_clock clk -divide_by 1 [get_ports clk_ctl_o]

# The bypass cell meets the divider's output with clk. Its select is static
# in every mode, and the divider changes only while clk is high, so the cell
# is checked as a gate that passes its data input while clk is low.
set_clock_gating_check -setup 0 -hold 0 -low $clock_mux

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Test mode bypasses the divider, holds the memories off and opens the clock
# gates. scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# RESETS
# A reset pin may change at any moment and reaches nothing but the first
# register of its synchronizers, where a sample taken during a change is
# resolved by the second register. The bound only keeps each pin's wire to
# those registers within one core cycle, so the delay is taken without clock
# latency from an input delay of 0 against clk, which runs in every mode.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports {rst_n rst_ctl_n}]
set_input_delay {*}$core 0 [get_ports {rst_n rst_ctl_n}]
# A change of the pin has no hold relation to any edge.
set_false_path -hold -from [get_ports {rst_n rst_ctl_n}]

# NOC PORT
set noc_in [get_ports -filter "direction == input" noc_*]
set noc_out [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$core -max 420 $noc_in
set_input_delay {*}$core -min 0 $noc_in
set_output_delay {*}$core -max 420 $noc_out
set_output_delay {*}$core -min 0 $noc_out

# FACE-BOX PORT
set box_in [get_ports -filter "direction == input" box_*]
set box_out [get_ports -filter "direction == output" box_*]
set_input_delay {*}$core -max 300 $box_in
set_input_delay {*}$core -min 0 $box_in
set_output_delay {*}$core -max 300 $box_out
set_output_delay {*}$core -min 0 $box_out

# CONTROL PORT
# The control registers run on clk in this mode.
set ctl_in [get_ports -filter "direction == input" ctl_*]
set ctl_out [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$core -max 670 $ctl_in
set_input_delay {*}$core -min 0 $ctl_in
set_output_delay {*}$core -max 670 $ctl_out
set_output_delay {*}$core -min 0 $ctl_out

# FORWARDED CLOCK PIN
# clk_ctl_o is timed as data against clk. As in the functional mode, each
# edge must leave within 5% of the forwarded clock's period of the
# registers' mean, here 250 ps of the 5 ns shift clock (the period less
# 250 ps for setup, 250 ps for hold). Rise and fall are checked against
# their own edge.
set clock_out [get_ports clk_ctl_o]
set_output_delay {*}$core -rise -max 4750 $clock_out
set_output_delay {*}$core -rise -min 250 $clock_out
set_output_delay {*}$core -clock_fall -fall -max 4750 $clock_out -add_delay
set_output_delay {*}$core -clock_fall -fall -min 250 $clock_out -add_delay

# SCAN PORTS
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 1500 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 1500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
