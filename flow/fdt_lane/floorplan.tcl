# OUTLINE
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MEMORIES
# Copy A and the west cascade memory are mirrored so that their pins, on the
# macro's left edge, face the logic. Origins sit on the M4 and M5 track pitch.
# Stacked memories stand apart by a small gap, because the router cannot reach
# a corner pin where two of them abut.
set west_x $margin_x
set east_x [expr {0.048 * floor(($core_right - 33.25) / 0.048)}]
set east_cascade_x [expr {0.048 * floor(($core_right - 16.72) / 0.048)}]
set top_y [expr {0.048 * floor(($core_top - 46.8) / 0.048)}]

set row_y $top_y
foreach path $integral_a_paths {
  place_macro -macro_name [memory_instance $path fakeram7_64x256] \
    -location [list $west_x $row_y] -orientation MY
  set row_y [expr {$row_y - 46.8 - $memory_stack_gap}]
}
set row_y $top_y
foreach path $integral_b_paths {
  place_macro -macro_name [memory_instance $path fakeram7_64x256] \
    -location [list $east_x $row_y] -orientation R0
  set row_y [expr {$row_y - 46.8 - $memory_stack_gap}]
}
place_macro -macro_name [memory_instance $cascade_west_path fakeram_256x128] \
  -location [list $west_x $margin_y] -orientation MY
place_macro -macro_name [memory_instance $cascade_east_path fakeram_256x128] \
  -location [list $east_cascade_x $margin_y] -orientation R0
check_memories_placed

# ROWS, TAPS AND KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $pin_side_halo -halo_width_y $macro_halo
hold_rooms $pin_side_halo $hold_room_depth

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
  -pitch $m6_strap_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memory supply pins are M4 bars across the macro; M5 straps over the
# macro pick them up and meet the core's M6 straps.
define_pdn_grid -macro -cells $macro_masters -name memory -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
pdngen

# PINS
place_north_pins $clock_port $pins_west_of_clock $pins_east_of_clock $pin_layer
