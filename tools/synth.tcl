set block $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT comes first and is the only Vt allowed for flops, so registers and the
# clock buffers that follow them are LVT. RVT and SLVT serve the logic.
proc slow_library {group vt} {
    set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one SS library for $group $vt, found: $found" }
    return [lindex $found 0]
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [slow_library $group $vt]
    }
}
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$block eq "fdt_top" && [info exists ::env(LANE_LIBRARY)] && [file exists $::env(LANE_LIBRARY)]} {
    read_liberty $::env(LANE_LIBRARY)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELLS NOT TO USE
# Every flop must have a scan twin (DFFHQN to SDFH), so the Q-output and
# falling-edge flops and the latches are barred. The design has no
# asynchronous register, checked below.
set_dont_use {
    *DFFHQx4* *DFFLQ* *DHL* *DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
}

# DESIGN
set files [split [string trim $::env(SYNTH_FILES)]]
if {$block eq "fdt_top"} {
    read_rtl -top fdt_top -blackbox fdt_lane {*}$files
} else {
    read_rtl -top $block {*}$files
}

# REGISTERS
# Registers stay one for one with the RTL, in their own polarity, so that the
# RTL check and the scan swap see every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, not from the
# clock pin, so the tree's depth must not be taken off the port paths. A zero
# latency makes every clock arrive at the registers as the ideal edge.
set_clock_latency 0 [all_clocks]

# The clock gates that the RTL places stay as written, also one whose enable
# turns out constant, and so do the cells of the control clock, which the
# constraints name.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}
set clock_cells [get_cells -hierarchical {*u_clock_ao *u_select_inv}]
if {[llength $clock_cells] != 0} {
    set_dont_touch $clock_cells
}

# SYNTHESIS
# Paths get 5% beyond the constraints' derate. The scan swap after the
# floorplan costs each register path about 20 ps (SDFH against DFFHQN), and
# placement loses some more.
set_layout_estimate -figures {derate 0.05}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$block.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -group_path_count 5 -digits 1 > $out_dir/paths.rpt
report_checks -format end -path_count 200 -digits 1 > $out_dir/endpoints.rpt

# CELL COUNTS AND VT SHARE
set total 0
set buffers 0
set registers 0
set counts [dict create LVT 0 RVT 0 SLVT 0]
set async {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $macros || $master eq "fdt_lane"} continue
    incr total
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
    if {[regexp {^(BUF|HB|TIE)} $master]} { incr buffers }
    if {[regexp {^(DFF|SDF)} $master]} { incr registers }
    if {[string match DFFASRHQN* $master]} { lappend async [get_full_name $cell] }
}
set summary [open $out_dir/summary.txt w]
puts $summary "block $block"
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers}] (buffers and ties aside)"
puts $summary "registers $registers"
dict for {vt count} $counts {
    puts $summary [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $summary "async_registers [llength $async]"
foreach name [lsort $async] { puts $summary "  $name" }
close $summary

# No register may be asynchronous, because no scan flop of the kit has a set
# or clear and every reset acts at a clock edge.
if {[llength $async] > 0} {
    error "asynchronous registers: [lsort $async]"
}
