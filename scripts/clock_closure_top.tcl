source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl
source flow/lib/top_clock.tcl

# One corner a session: with several loaded, generated clocks mix their
# latencies and the lane views their clock-to-output.
set corner [flow_env CORNER]
set stage [flow_env CLOCK_STAGE 4_cts]
read_kit $corner
read_db $build_dir/$stage/$stage.odb
set_parasitic_model
set parasitics [flow_env CLOCK_SPEF none]
if {$parasitics ne "none"} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Port delays count from the mean clock arrival, so the constraints are read
# once the parasitics are in.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set latency [lane_register_latency [dict get $lane_latency $corner] [lane_pin_slew $lane_instances]]
set record $build_dir/$stage/clock_closure_$corner.rpt
set figures [report_clock_closure $record $lane_instances $latency clk clk_ctl $divider_registers]
set in [open $record]
puts [read $in]
close $in

# SLVT SHARE
# Standard cells of the top, fill and taps aside
set logic_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [fill_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_pct [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
puts [format "SLVT cells %d of %d, %.1f%%" $slvt_cells $logic_cells $slvt_pct]

# TARGETS
# The specification's clock limits, read flat through the hierarchy
set failures {}
if {$logic_cells == 0} {
  lappend failures "no standard cells found"
} elseif {$slvt_pct > 32} {
  lappend failures [format "SLVT cells are %.1f%% of the cells" $slvt_pct]
}
if {[dict get $figures insertion_ps] > 595} {
  lappend failures [format "insertion delay %.1f ps is over 595 ps" [dict get $figures insertion_ps]]
}
if {[dict get $figures divided_insertion_ps] > 714} {
  lappend failures [format "clk_ctl insertion delay %.1f ps is over 714 ps" [dict get $figures divided_insertion_ps]]
}
if {[dict get $figures skew_ps] > 100} {
  lappend failures [format "skew %.1f ps over flops and memory clock pins is over 100 ps" [dict get $figures skew_ps]]
}
if {[dict get $figures divided_skew_ps] > 100} {
  lappend failures [format "clk_ctl skew %.1f ps is over 100 ps" [dict get $figures divided_skew_ps]]
}
if {[dict get $figures hold_slack_ps] < 0} {
  lappend failures [format "hold slack %.1f ps at a lane or memory" [dict get $figures hold_slack_ps]]
}
if {[dict get $figures hold_buffer_pct] >= 10} {
  lappend failures [format "hold buffers take %.1f%% of the cell area" [dict get $figures hold_buffer_pct]]
}
report_failures $failures
