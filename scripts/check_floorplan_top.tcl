source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_lef $lane_lef
read_def [flow_env CHECK_DEF]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# OUTLINE AND NOTCH
# The die must be the box less one rectangle at its northeast corner.
# OpenROAD hands the points back as a vector object, the router as a list.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
if {[llength $points] == 1 && [info commands [lindex $points 0]] ne ""} {
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
} else {
  foreach point $points {
    lappend corners [lrange $point 0 1]
  }
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set xs [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
if {[llength $corners] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  error "die outline is not an L: $corners"
}
lassign $xs die_x0 notch_x die_x1
lassign $ys die_y0 notch_y die_y1
set expected [list [list $die_x0 $die_y0] [list $die_x0 $die_y1] [list $notch_x $die_y1] \
  [list $notch_x $notch_y] [list $die_x1 $notch_y] [list $die_x1 $die_y0]]
foreach corner $expected {
  if {[lsearch -exact $corners $corner] < 0} {
    fail "die outline has no corner at ([um [lindex $corner 0]], [um [lindex $corner 1]]), so the notch is not at the northeast"
  }
}
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set width_share [expr {double($die_x1 - $notch_x) / $die_width}]
set height_share [expr {double($die_y1 - $notch_y) / $die_height}]
puts [format "die %s x %s um, notch %s x %s um (%.1f%% of the width, %.1f%% of the height)" \
  [um $die_width] [um $die_height] [um [expr {$die_x1 - $notch_x}]] [um [expr {$die_y1 - $notch_y}]] \
  [expr {100 * $width_share}] [expr {100 * $height_share}]]
if {abs($width_share - $notch_width_share) * $die_width > $width_grid * $dbu} {
  fail [format "notch takes %.1f%% of the width, not %.0f%%" [expr {100 * $width_share}] [expr {100 * $notch_width_share}]]
}
if {abs($height_share - $notch_height_share) * $die_height > $height_grid * $dbu} {
  fail [format "notch takes %.1f%% of the height, not %.0f%%" [expr {100 * $height_share}] [expr {100 * $notch_height_share}]]
}

# Nothing of the top may enter the notch: rows, cells, macros or supply
# shapes. Signal wires are checked with the routing layers below.
set inset [expr {round($notch_blockage_inset * $dbu)}]
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
    fail "row [$row getName] enters the notch"
  }
}
set in_notch 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
    incr in_notch
  }
}
if {$in_notch} {
  fail "$in_notch instances lie in the notch"
}
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape [expr {$notch_x + $inset}] [expr {$notch_y + $inset}] $die_x1 $die_y1]} {
        incr wires_in_notch
      }
    }
  }
}
if {$wires_in_notch} {
  fail "$wires_in_notch supply shapes reach into the notch"
}

# LANES
set lanes {}
foreach name $lane_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "lane $name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $lane_master} {
    fail "$name is a [[$inst getMaster] getName], not a $lane_master"
  }
  if {[$inst getOrient] ne "R0"} {
    fail "lane $name is placed [$inst getOrient], not R0"
  }
  if {![$inst isFixed]} {
    fail "lane $name is not fixed"
  }
  lappend lanes $inst
}
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    incr lane_count
  }
}
if {$lane_count != 4} {
  fail "$lane_count lanes placed, the top holds 4"
}
if {[llength $lanes] == 4} {
  set row_y [[[lindex $lanes 0] getBBox] yMin]
  set lane_top [[[lindex $lanes 0] getBBox] yMax]
  foreach inst $lanes {
    if {[[$inst getBBox] yMin] != $row_y} {
      fail "lane [$inst getName] is not in the row along the south edge"
    }
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
  if {$row_y - $die_y0 > round($lane_margin * $dbu)} {
    fail "the lane row stands [um [expr {$row_y - $die_y0}]] um from the south edge"
  }

  # Channels
  for {set index 1} {$index < 4} {incr index} {
    set west [[lindex $lanes [expr {$index - 1}]] getBBox]
    set east [[lindex $lanes $index] getBBox]
    set channel [expr {[$east xMin] - [$west xMax]}]
    puts "channel u_lane[expr {$index - 1}] to u_lane$index: [um $channel] um"
    if {$channel <= 0} {
      fail "lanes [expr {$index - 1}] and $index overlap or are out of order"
    } elseif {$channel > round(12.0 * $dbu)} {
      fail "channel between lanes [expr {$index - 1}] and $index is [um $channel] um, more than 12 um"
    }
  }

  # Arms of the L
  foreach index {0 1} {
    if {[[[lindex $lanes $index] getBBox] xMax] > $notch_x} {
      fail "lane $index reaches under the notch, it belongs to the west arm"
    }
  }
  if {[[[lindex $lanes 3] getBBox] xMin] < $notch_x} {
    fail "lane 3 is not wholly under the notch"
  }
  set lane2 [[lindex $lanes 2] getBBox]
  if {2 * ([$lane2 xMax] - $notch_x) < [$lane2 dx]} {
    fail "less than half of lane 2 lies under the notch"
  }

  # Strip
  set strip [expr {$notch_y - $lane_top}]
  puts "strip between lanes 2 and 3 and the notch: [um $strip] um"
  if {$strip < round($strip_height * $dbu)} {
    fail "strip is [um $strip] um high, less than $strip_height um"
  }
}

# MACROS
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < $die_x0 || [$box yMin] < $die_y0 || [$box xMax] > $die_x1 || [$box yMax] > $die_y1
      || [overlaps $box $notch_x $notch_y $die_x1 $die_y1]} {
    fail "macro $name leaves the die"
  }
  foreach {other other_box} $boxes {
    if {[overlaps $box {*}$other_box]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set staging_count 0
set tracker_count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] \
    $staging_master {
      incr staging_count
      # The staging banks feed all four lanes, so they sit above the lane
      # row, within its middle half and west of the notch.
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box xMax] > $notch_x || [llength $lanes] == 4 && [$box yMin] < $lane_top
          || abs($centre - ($die_x0 + $die_x1) / 2) > ($die_x1 - $die_x0) / 4} {
        fail "staging memory [$inst getName] is not above the middle of the lane row"
      }
    } \
    $tracker_master {
      incr tracker_count
      if {[$box xMax] > $notch_x || $notch_x - [$box xMax] > round(20.0 * $dbu) || [$box yMin] < $notch_y} {
        fail "tracker memory [$inst getName] is not against the notch above the inner corner"
      }
    }
}
if {$staging_count != 4} {
  fail "$staging_count staging memories, the top holds 4"
}
if {$tracker_count != 2} {
  fail "$tracker_count tracker memories, the top holds 2"
}

# LINK REGISTER FENCES
foreach name $lane_instances {
  set region [$block findRegion ${name}_links]
  if {$region eq "NULL"} {
    fail "lane $name has no link register fence"
    continue
  }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set inside 0
      foreach fence [$region getBoundaries] {
        set box [$inst getBBox]
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
            && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        fail "link register [$inst getName] of $name lies outside its fence"
      }
    }
  }
  if {$members == 0} {
    fail "the fence of $name holds no register"
  }
}

# PINS
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  return $shapes
}

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set max_layer [[[ord::get_db] getTech] findLayer $max_signal_layer]
if {$max_signal_layer ne "M7"} {
  fail "the flow routes signals up to $max_signal_layer, the top routes on M1 to M7"
}
set reach [expr {round($notch_pin_reach * $dbu)}]
set setback [expr {round($notch_pin_setback * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  set shapes [pin_shapes $bterm]
  if {[llength $shapes] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex $shapes 0]
  lassign [pin_centre $box] x y
  if {[[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
    fail "pin $name is on [[$box getTechLayer] getName], above $max_signal_layer"
  }
  set on_west [expr {[$box xMin] <= $die_x0 && $die_x0 <= [$box xMax]}]
  set on_north [expr {[$box yMin] <= $die_y1 && $die_y1 <= [$box yMax]}]
  set on_notch_west [expr {[$box xMax] <= $notch_x && $notch_x - [$box xMax] <= $setback
    && $y >= $notch_y && $y - $notch_y <= $reach}]
  set on_notch_south [expr {[$box yMax] <= $notch_y && $notch_y - [$box yMax] <= $setback
    && $x >= $notch_x && $x - $notch_x <= $reach}]
  set on_notch [expr {$on_notch_west || $on_notch_south}]
  if {$name eq $clock_port} {
    if {!$on_west} {
      fail "clock pin is not on the west edge"
    } elseif {[info exists lane_top] && ($y < $lane_top || $y > $notch_y)} {
      fail "clock pin at [um $y] um is not at the height of the strip ([um $lane_top] to [um $notch_y] um)"
    }
  } elseif {[string match noc_* $name] || [string match ctl_* $name]} {
    if {!$on_west} {
      fail "pin $name is not on the west edge"
    }
  } elseif {[string match box_* $name]} {
    if {!$on_notch} {
      fail "pin $name is not on a notch edge within $notch_pin_reach um of the inner corner"
    }
  } elseif {[string match scan_* $name]} {
    if {!$on_north} {
      fail "pin $name is not on the north edge"
    }
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and the lane abstract blocks M1 to M6 over its
# whole outline, so the top can cross a lane only on M7.
foreach name {min_signal_layer min_clock_layer} {
  set layer [[[ord::get_db] getTech] findLayer [set $name]]
  if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
    fail "$name [set $name] lies above $max_signal_layer"
  }
}
set lane_abstract [[ord::get_db] findMaster $lane_master]
set lane_area [expr {double([$lane_abstract getWidth]) * [$lane_abstract getHeight]}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0.0
  foreach obstruction [$lane_abstract getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer_name} {
      set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
    }
  }
  if {$layer_name ne "M7" && $covered < 0.95 * $lane_area} {
    fail "the lane abstract leaves [format %.0f [expr {100 - 100 * $covered / $lane_area}]]% of $layer_name open"
  }
  if {$layer_name eq "M7" && $covered > 0} {
    fail "the lane abstract blocks M7, where the top crosses the lanes"
  }
}

# Every routed signal shape stays below M8, out of the notch, and over a
# lane only on M7, short of the pin row along the lane's north edge.
set access [expr {round(1.0 * $dbu)}]
set routed_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
    if {$x1 < $die_x1 && [expr {$notch_x + $inset}] < $x2 && $y1 < $die_y1 && [expr {$notch_y + $inset}] < $y2} {
      fail "net [$net getName] is routed in the notch"
      break
    }
    if {[$layer getName] eq "M7"} {
      continue
    }
    set crossing 0
    foreach lane $lanes {
      set box [$lane getBBox]
      if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] - $access && [$box yMin] < $y2} {
        set crossing 1
      }
    }
    if {$crossing} {
      fail "net [$net getName] crosses a lane on [$layer getName]"
      break
    }
  }
}
puts "$routed_nets routed signal nets checked"

# UTILIZATION
# Cells, taps and macros over the L-shaped core
set core_area [expr {double($die_width) * $die_height - double($die_x1 - $notch_x) * ($die_y1 - $notch_y)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "utilization %.1f%% of the L-shaped core (%.0f um2)" [expr {100 * $used / $core_area}] \
  [expr {$core_area / $dbu / $dbu}]]

report_failures $failures
