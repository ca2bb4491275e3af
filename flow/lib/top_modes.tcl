# The flow reads the shift constraints over the functional ones. At the top
# that kept clk_ctl, which the shift constraints do not define, alive in shift
# mode with the period of the functional clk, and hold repair in shift mode
# then loaded the control-to-core paths with up to 600 ps of delay. The
# generated clocks go before the shift constraints are read.
proc enter_shift_mode {} {
  set ::clock_tree_built 1
  delete_generated_clock -all
  read_sdc $::shift_sdc_file
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
