# KIT
set platform [flow_env FLOW_HOME]/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {LVT RVT SLVT}
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x128}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# INPUTS
set design fdt_lane
set build_dir [flow_env BUILD_DIR]
set netlist [flow_env NETLIST]
set sdc_file [flow_env SDC_FILE]
set shift_sdc_file [flow_env SHIFT_SDC_FILE]

# OUTLINE
# Standard-cell area and register count of the lane's synthesis (13,241.8 um2
# with the memories, 31,386 cells), memories left out. Scan adds the SDFHx1
# over DFFHQNx1 difference to each register.
set synth_cell_area 4208.4            ;# um2
set synth_registers 8252
set scan_growth [expr {(1.35 - 1.08) * 0.27}]

# Routed cell area over synthesized area with scan, as measured on the last
# routed lane (5,514.7 over 4,752.8 um2). The planned 1.25 was an estimate and
# left the lane at 52.8%, so the measured figure sets the outline.
set routed_factor 1.16
set target_utilization 0.54
set macro_area [expr {4 * 33.25 * 46.8 + 2 * 16.72 * 84.0}]
set routed_cell_area [expr {$routed_factor * ($synth_cell_area + $synth_registers * $scan_growth)}]
set core_area [expr {($macro_area + $routed_cell_area) / $target_utilization}]

# Taller than wide so that two memories and a cascade memory stack on each side
set aspect_ratio 1.75
set width_grid 0.432                  ;# sites and M5 tracks
set height_grid 2.16                  ;# eight rows and the rail pitch
set core_width [expr {$width_grid * round(sqrt($core_area / $aspect_ratio) / $width_grid)}]
set core_height [expr {$height_grid * round($core_area / $core_width / $height_grid)}]

# A margin keeps the edge rails and their vias inside the die
set margin_x 0.432
set margin_y 1.08

# MACROS
# Parts of the memory instance paths, north to south; each must name exactly one macro
set integral_a_paths {u_integral_mem.u_top_low. u_integral_mem.u_top_high.}
set integral_b_paths {u_integral_mem.u_bottom_low. u_integral_mem.u_bottom_high.}
set cascade_west_path u_cascade_mem.u_low.
set cascade_east_path u_cascade_mem.u_high.
set macro_halo 1.0                    ;# um, north and south of a memory
set pin_side_halo 2.0                 ;# um, rows stop this far from the pin edge
set hold_room_depth 6.0               ;# um kept for repair buffers beyond that
set memory_stack_gap 0.96             ;# um between stacked memories

# PINS
set pin_layer M5
set supply_pin_layer M6
set clock_port clk
set pins_west_of_clock {band_* {rst_n test_mode scan_en scan_in*}}
set pins_east_of_clock {scan_out* hit_* csc_*}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 2.16
set m6_strap_width 0.288
set m6_strap_pitch 4.32

# ROUTING
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set signal_rc_layer M3
set clock_rc_layer M5

# REPAIR
# Repairs keep off the weakest cells, which once drove a scan_en branch at
# 0.55 ns of slew. Scan registers and clock gates come from the netlist only.
set repair_dont_use {*xp33_ASAP7* SDF* ICG*}

# PLACEMENT
set place_density 0.54
set place_padding 1

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_gate ICGx4_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10                    ;# ps

# SCAN
set scan_chains 4
set scan_order chain_order
set scan_exclude {}
set untimed_endpoints {}
set scan_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# FINISH
# Each threshold flavor has its own implant, so each needs its own filler
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
