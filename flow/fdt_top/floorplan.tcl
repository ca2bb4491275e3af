source [file join [file dirname [info script]] .. lib top_floorplan.tcl]

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_abstract [[ord::get_db] findMaster $lane_master]
set lane_width [expr {double([$lane_abstract getWidth]) / $dbu}]
set lane_height [expr {double([$lane_abstract getHeight]) / $dbu}]
set lane_top [expr {$lane_margin + $lane_height}]

set die_width [snap_up [expr {2 * $lane_margin + 4 * $lane_width + 3 * $lane_channel}] $width_grid]
set notch_width [snap_down [expr {$notch_width_share * $die_width}] $width_grid]
set notch_x [expr {$die_width - $notch_width}]

# The notch's lower edge is set by its share of the height, so the height
# grows a grid step at a time until the strip holds the rows it needs.
set die_height [snap_up [expr {($lane_top + $lane_halo + $strip_height) / (1.0 - $notch_height_share)}] $height_grid]
while 1 {
  set notch_height [snap_down [expr {$notch_height_share * $die_height}] $height_grid]
  set notch_y [expr {$die_height - $notch_height}]
  if {$notch_y - $lane_top - $lane_halo >= $strip_height} {
    break
  }
  set die_height [expr {$die_height + $height_grid}]
}

set core_width $die_width
set core_height $die_height

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f), strip %.3f um" \
  $die_width $die_height $notch_width $notch_height $notch_x $notch_y [expr {$notch_y - $lane_top}]]

# The notch belongs to the ISP statistics block, so nothing of ours may go there.
# The routing blockage starts just inside it, so the rails on the strip's
# top row and the pins on the notch edges keep their outer halves.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
set inset [expr {round($notch_blockage_inset * $dbu)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {[lindex $notch_box 0] + $inset}] \
      [expr {[lindex $notch_box 1] + $inset}] [lindex $notch_box 2] [lindex $notch_box 3]
  }
}

# The grid drops a rail that would lie on the notch's lower edge, so the
# strip's top row stops at the inner corner rather than leave its cells with
# half their supply.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($notch_x_dbu - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# LANES
set lane_x $lane_margin
foreach name $lane_instances {
  place_macro -macro_name $name -location [list $lane_x $lane_margin] -orientation R0
  set lane_x [expr {$lane_x + $lane_width + $lane_channel}]
}

# TRACKER MEMORIES
# Stacked against the notch's west edge above the inner corner, pins facing
# west into the tracker logic. The face-box pins sit below them.
set tracker [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tracker_master} continue
  $inst getName
}]]
if {[llength $tracker] != 2} {
  error "floorplan: expected 2 $tracker_master instances, found [llength $tracker]"
}
set tracker_master_box [[ord::get_db] findMaster $tracker_master]
set tracker_width [expr {double([$tracker_master_box getWidth]) / $dbu}]
set tracker_height [expr {double([$tracker_master_box getHeight]) / $dbu}]
set tracker_x [snap_down [expr {$notch_x - $tracker_gap - $tracker_width}] 0.048]

# STAGING MEMORIES
# Both banks are read by the link registers of all four lanes, so the four
# memories stand in one row right above the lane fences, ending just west of
# the tracker memories. Each pair faces a channel where its registers sit.
set staging [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $staging_master} continue
  $inst getName
}]]
if {[llength $staging] != 4} {
  error "floorplan: expected 4 $staging_master instances, found [llength $staging]"
}
set staging_master_box [[ord::get_db] findMaster $staging_master]
set staging_width [expr {double([$staging_master_box getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master_box getHeight]) / $dbu}]
set pair_width [expr {2 * $staging_width + $staging_column_gap}]
set staging_east [expr {$tracker_x - $staging_tracker_gap}]
set staging_west [expr {$staging_east - 2 * $pair_width - $staging_pair_gap}]
set staging_y [snap_up [expr {$lane_top + $lane_halo + $link_fence_height + $staging_fence_gap}] 0.048]
foreach pair {0 1} {
  set pair_x [expr {$staging_west + $pair * ($pair_width + $staging_pair_gap)}]
  place_macro -macro_name [lindex $staging $pair] \
    -location [list [snap_down $pair_x 0.048] $staging_y] -orientation MY
  place_macro -macro_name [lindex $staging [expr {$pair + 2}]] \
    -location [list [snap_down [expr {$pair_x + $staging_width + $staging_column_gap}] 0.048] $staging_y] -orientation R0
}

# The tracker memories start above the staging row's halo.
set tracker_y [snap_up [expr {max($notch_y + $tracker_above_corner, $staging_y + $staging_height + 2 * $macro_halo)}] 0.048]
foreach name $tracker {
  place_macro -macro_name $name -location [list $tracker_x $tracker_y] -orientation R0
  set tracker_y [snap_down [expr {$tracker_y + $tracker_height + 2 * $macro_halo}] 0.048]
}
check_memories_placed

# LINK REGISTER FENCES
# Each lane's link registers sit right above its pins, so every top-to-lane
# and lane-to-top hop is a short vertical wire.
foreach name $lane_instances {
  set lane [$block findInst $name]
  set registers [lane_link_registers $lane]
  lassign [lane_pin_span $lane] pin_low pin_high
  set x1 [expr {round(max(0.0, $pin_low - $link_fence_margin) * $dbu)}]
  set x2 [expr {round(($pin_high + $link_fence_margin) * $dbu)}]
  set y1 [expr {round(($lane_top + $lane_halo) * $dbu)}]
  set y2 [expr {round(($lane_top + $lane_halo + $link_fence_height) * $dbu)}]
  set region [odb::dbRegion_create $block ${name}_links]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ${name}_links]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "floorplan: $name fence holds [llength $registers] link registers"
}

# CHANNELS
# Rows between lanes would be too narrow for taps, so the channels and the
# margins beside the lanes stay free of cells.
set channel_x [expr {$lane_margin + $lane_width}]
for {set index 1} {$index < [llength $lane_instances]} {incr index} {
  odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] 0 \
    [expr {round(($channel_x + $lane_channel) * $dbu)}] [expr {round($lane_top * $dbu)}]
  set channel_x [expr {$channel_x + $lane_width + $lane_channel}]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $lane_channel}]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $m2_rail_width -pitch $rail_pitch -offset 0 -followpins
# The M5 straps keep clear of the notch's west edge, where the via stacks
# under them would crowd the face-box pins.
set m5_offset [expr {fmod($notch_x - $m5_strap_pitch / 2, $m5_strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $m5_strap_pitch -offset $m5_offset
set m6_offset 2.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 \
  -pitch $m6_strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 \
  -pitch $m7_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width \
  -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -pitch $m8_strap_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default via arrays above M6 break its via rules, so these two
# connections get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The core grid's M7 straps pass over the lanes and drop onto their M6
# supply pins.
define_pdn_grid -macro -cells $lane_master -name lane -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# M5 straps over each memory pick up its M4 supply bars.
define_pdn_grid -macro -cells $macro_masters -name memory -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memory -layer M5 -width $m5_strap_width -spacing 0.072 \
  -pitch $memory_m5_strap_pitch -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
pdngen

# BUMPS
# Each rail gets a bump every bump_pitch along its M9 straps, the rails
# offset by half a pitch. Sign-off feeds each bump at points under its pad.
set bump_file $build_dir/2_floorplan/bumps.toml
file mkdir [file dirname $bump_file]
set out [open $bump_file w]
puts $out "# Written by flow/fdt_top/floorplan.tcl from the M9 straps of the floorplan."
puts $out "# Supply feed points for the \[power\] table of signoff/fdt_top.toml."
set pad_points {-6.0 -3.0 0.0 3.0 6.0}
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set points {}
  set last_x -1e9
  foreach x [strap_centres $net M9 vertical] {
    if {$x - $last_x < $bump_pitch - 1e-6} {
      continue
    }
    set last_x $x
    for {set y [expr {$bump_offset + $shift}]} {$y < $die_height - 8.0} {set y [expr {$y + $bump_pitch}]} {
      if {$x > $notch_x - 1.0 && $y > $notch_y - 8.0} {
        continue
      }
      foreach step $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
      }
    }
  }
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "floorplan: [expr {[llength $points] / [llength $pad_points]}] $net bumps"
}
close $out

# PINS
# The clock enters at the height of the strip so that its trunk runs
# straight east along it to the four lane clock pins.
set clock_y [expr {0.016 + 0.064 * round(($lane_top + $notch_y) / 2 / 0.064)}]

# The pin must clear the M6 straps, a VDD and VSS pair every strap pitch.
set strap_pair [expr {2 * $m6_strap_width + 0.096}]
while {[set phase [expr {fmod($clock_y - $m6_offset, $m6_strap_pitch)}]] > -0.15
       && $phase < $strap_pair + 0.15 || $phase > $m6_strap_pitch - 0.15} {
  set clock_y [expr {$clock_y + 0.064}]
}
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list [expr {$pin_length / 2}] $clock_y] -pin_size [list $pin_length 0.032]

# The router takes the notch for an obstruction and marks any shape that
# touches it, so the face-box pins stand a little back from the notch edges,
# wholly inside the die and on tracks.
set box_west [ports_of $notch_west_pins]
set box_south [ports_of $notch_south_pins]
set track_step [expr {$pin_spacing_tracks * 0.048}]
set first_y [expr {0.012 + 0.048 * ceil(($notch_y + 1.0 - 0.012) / 0.048)}]
set first_x [expr {0.012 + 0.048 * ceil(($notch_x + 1.0 - 0.012) / 0.048)}]
place_pin_row $box_west $west_pin_layer [expr {$notch_x - $notch_pin_setback - $pin_length / 2}] \
  $first_y 0 $track_step [list $pin_length 0.024]
place_pin_row $box_south $north_pin_layer $first_x [expr {$notch_y - $notch_pin_setback - $pin_length / 2}] \
  $track_step 0 [list 0.024 $pin_length]

set west_bottom [expr {$clock_y + 2.0}]
set west_split [expr {$west_bottom + 0.3 * ($die_height - $west_bottom)}]
set_io_pin_constraint -pin_names [ports_of $west_pins_low] \
  -region left:[format %.3f $west_bottom]-[format %.3f $west_split]
set_io_pin_constraint -pin_names [ports_of $west_pins_high] \
  -region left:[format %.3f $west_split]-[format %.3f [expr {$die_height - 2.0}]]
set_io_pin_constraint -pin_names [ports_of $north_pins] \
  -region top:10.0-[format %.3f [expr {$notch_x - 10.0}]]
place_pins -hor_layers $west_pin_layer -ver_layers $north_pin_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
