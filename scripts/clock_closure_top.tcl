source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl
source flow/lib/top_clock.tcl

# One corner a session: with several loaded, generated clocks mix their
# latencies and the lane views their clock-to-output.
set corner [flow_env CORNER]
set stage [flow_env CLOCK_STAGE 4_cts]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $lane_lef
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty [dict get $lane_liberty $corner]
read_db $build_dir/$stage/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitic_model
set_propagated_clock [all_clocks]
set parasitics [flow_env CLOCK_SPEF none]
if {$parasitics ne "none"} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set latency [lane_clock_latency_ps [dict get $lane_liberty $corner] $lane_clock_latency]
set record $build_dir/$stage/clock_closure_$corner.rpt
set figures [report_clock_closure $record $lane_instances $latency clk clk_ctl $divider_registers]
set in [open $record]
puts [read $in]
close $in

# TARGETS
# The specification's clock limits, read flat through the hierarchy
set failures {}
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
