# KIT
set platform [flow_env FLOW_HOME]/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_flavors {LVT RVT SLVT}
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# INPUTS
set design fdt_top
set build_dir [flow_env BUILD_DIR]
set netlist [flow_env NETLIST]
set sdc_file [flow_env SDC_FILE]
set shift_sdc_file [flow_env SHIFT_SDC_FILE]

# LANE ABSTRACT
# LANE_ABSTRACT_DIR holds the lane's LEF and timing views, or a stand-in of
# the same outline and pins while the lane is not routed.
set lane_master fdt_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_abstract_dir [flow_env LANE_ABSTRACT_DIR]
set lane_lef $lane_abstract_dir/fdt_lane.lef
set lane_liberty [dict create \
  SS $lane_abstract_dir/fdt_lane_SS.lib \
  TT $lane_abstract_dir/fdt_lane_TT.lib \
  FF $lane_abstract_dir/fdt_lane_FF.lib]

# OUTLINE
# The die follows from the lane row and the strip above lanes 2 and 3. The
# notch is a share of the die, so the height is raised until the strip left
# under the notch holds strip_height of rows.
set width_grid 0.432                  ;# sites and M5 tracks
set height_grid 2.16                  ;# eight rows and the rail pitch
set notch_width_share 0.40
set notch_height_share 0.35
set lane_margin 2.592                 ;# um, die edge to the lane row, south and west and east
set lane_channel 9.936                ;# um between lanes, 23 sites
set lane_halo 2.16                    ;# um of rows cut around each lane
set strip_height 30.0                 ;# um of rows between lanes 2 and 3 and the notch
set notch_blockage_inset 0.5          ;# um

# LINK REGISTERS
# Each lane's link registers sit in a fence right above its pins.
set link_fence_height 12.96           ;# um
set link_fence_margin 2.16            ;# um beyond the outer pins, both sides

# MEMORIES
set staging_master fakeram_256x64
set tracker_master fakeram7_64x256
set staging_column_gap 17.28          ;# um between the two memories of a pair, pins face it
set staging_pair_gap 8.64             ;# um between the two pairs
set staging_fence_gap 4.32            ;# um from the top of the link fences to the row
set staging_tracker_gap 8.64          ;# um from the row to the tracker memories
set tracker_gap 4.32                  ;# um between the tracker memories and the notch
set tracker_above_corner 21.6         ;# um from the inner corner up to the lower memory
set macro_halo 2.16                   ;# um of rows cut around each memory
set grid_halo 1.08                    ;# um around macros kept free of core straps

# PINS
# Clock, control and NoC ports on the west edge, face-box link on the notch
# edges next to the inner corner, scan on the north edge.
set west_pin_layer M4
set north_pin_layer M5
set clock_pin_layer M6
set clock_port clk
set west_pins_low {rst_n rst_ctl_n clk_ctl_o ctl_*}
set west_pins_high {noc_*}
set north_pins {test_mode scan_en scan_in* scan_out*}
set notch_west_pins {box_valid box_data*}
set notch_south_pins {box_ready}
set notch_pin_reach 30.0              ;# um along each notch edge from the corner
set notch_pin_setback 0.096           ;# um from a notch edge to the end of its pins
set pin_spacing_tracks 2
set pin_length 0.384                  ;# um, pins placed by hand

# POWER GRID
# The lanes bring M6 supply pins. The top joins them from M7 and carries a
# mesh on M8 and M9 down from bumps on M9.
set rail_width 0.018
set rail_pitch 0.54
set m2_rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544               ;# widest M7 wire of the kit
set m7_strap_pitch 10.8
set memory_m5_strap_pitch 2.16
# M8 and M9 carry nothing but power, so their straps take the kit's widest
# wire at a short pitch. The staging memories saw 3.2% of static drop with
# 1.6 um straps every 25 um.
set m8_strap_width 2.0
set m8_strap_pitch 12.5
set m9_strap_width 2.0
set m9_strap_pitch 12.5
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0                   ;# um between bumps of one rail
set bump_offset 12.5                  ;# um, south edge to the first VDD bump

# ROUTING
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set signal_rc_layer M3
set clock_rc_layer M6

# REPAIR
# Repairs keep off the weakest cells, and scan registers and clock gates come
# from the netlist only.
set repair_dont_use {*xp33_ASAP7* SDF* ICG*}

# PLACEMENT
set place_density 0.45
set place_padding 1
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_layer M6
set trunk_start 4.0                   ;# um from the west edge to the root buffer
set trunk_repeater_distance 150.0     ;# um
set divider_offset 4.0                 ;# um between the divider's tap and its cells, three west of the register tap
set macro_clock_offset 3.24           ;# um from a memory's pin edge to its clock buffer
set memory_clock_gate ICGx4_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set lane_latency [dict create \
  SS $lane_abstract_dir/fdt_lane_SS.latency \
  TT $lane_abstract_dir/fdt_lane_TT.latency \
  FF $lane_abstract_dir/fdt_lane_FF.latency]
set lane_pin_slew_estimate 20         ;# ps at the lane clock pins, until the tree is built
# The lane pins hang on long trunk wires, whose delay falls less from SS to FF
# than the cells' on the registers' own path. Routed at R11 with the registers
# aimed at the lanes, they ended 26 ps early at SS and 30 ps at FF, of which
# about 20 ps came from the aim itself. Aiming 15 ps later at SS splits the
# rest between the corners, about 8 ps each way.
set clock_register_offset 15          ;# ps after the lanes' mean register arrival at SS
set clock_balance_tolerance 10        ;# ps
# The mean arrival that the core registers may be raised to, which leaves
# 35 ps of the 595 ps insertion limit for the spread of the latest sinks.
set clock_target_limit 560            ;# ps
set clock_gating_margin 25           ;# ps of hold kept at the bypass mux
set divider_registers {*u_clock_div*} ;# clock sources, out of the chains and of the core skew
set clock_pad_limit 40
set clock_feed_limit 12               ;# clock inputs moved onto one net after routing
set clock_pad_delay 25                ;# ps of one pad buffer at the slow corner
set hold_buffer BUFx2_ASAP7_75t_R
set hold_margin 10                    ;# ps
set output_hold_margin 40             ;# ps at output ports, against the flat reference
# Global-route estimates put the clock trunk about 120 ps late, so hold
# repair there padded the control-to-core paths by up to 800 ps that routed
# wires then did not need. Hold is repaired after the tree and on the
# extracted parasitics in the ECO stage only.
set hold_repair_at_global_route 0

# SCAN
set scan_chains 4
# Paths from the scan inputs are false in the functional mode, so the chains'
# first scan inputs have no check there. Shift mode times them.
set untimed_endpoints {u_lane*/scan_in* u_lane*/*/SI}
# Ordered by location alone, 7,679 of the 12,900 scan inputs needed hold
# pads against the clock skew between neighbours on different clock nets.
set scan_order chain_order_by_clock
set scan_band_height 2.16             ;# um, eight rows
# The reset synchronizers sample pins that change at any moment, so no scan
# path may pass through them.
set synchronizer_registers {*u_clock_reset.u_*_sync.*}
set scan_exclude [concat $divider_registers $synchronizer_registers]
set scan_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx6f_ASAP7_75t_L
set scan_enable_fanout 16

# SPARE CELLS
# Every cluster holds the same gates, each input on the cluster's own tie
# cell and each output open, and two spare registers on the core clock.
# Three clusters also hold spare registers on the control clock. Counts are
# derived in the floorplan notes.
set spare_prefix spare_
set spare_gates {
  INVx4_ASAP7_75t_L   2
  BUFx4_ASAP7_75t_L   1
  NAND2x2_ASAP7_75t_L 2
  NOR2x2_ASAP7_75t_L  2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L  1
  AO22x2_ASAP7_75t_L  2
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_core_flops 2
# Control registers spread across the west block, so their spares are
# shared out between the clusters nearest them.
set spare_control_flops {control 6 frame 3 noc 3}
# A cluster sits at the mean place of its units' registers after global
# placement, of the port buffers of an interface, or above a lane's link
# fence.
set spare_clusters {
  control   {registers {u_ctl_regs.* u_clock_reset.*} control}
  frame     {registers {u_frame_ctl.*}}
  bands     {registers {u_band_gen.*}}
  tracker   {registers {u_tracker.*}}
  mac       {registers {u_mac.*}}
  group     {registers {u_group.*}}
  boxes     {registers {u_box_send.*}}
  staging   {registers {u_staging.*}}
  noc       {registers {u_noc_read.*}}
  noc_pins  {ports {noc_*}}
  ctl_pins  {ports {ctl_* rst_n rst_ctl_n}}
  lane0     {fence u_lane0_links}
  lane1     {fence u_lane1_links}
  lane2     {fence u_lane2_links}
  lane3     {fence u_lane3_links}
}
# The rows right above a link fence take the buffers of the link nets,
# which the fence keeps out. A cluster there pushed lane 3's buffers aside
# and its cascade inputs used 430 of their 420 ps.
set spare_fence_gap 1.08              ;# um, four rows
# um that the weakest spare drives within a quarter period at SS
# (scripts/spare_reach.tcl)
set spare_reach 129.0

# SHIFT MODE
source [file join [file dirname [info script]] .. lib top_modes.tcl]

# FINISH
# Fill must match the threshold flavor of its neighbours, so every flavor
# in use gets its own fillers and decaps.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
