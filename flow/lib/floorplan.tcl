proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc memory_instance {path master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [string first $path [plain_name [$inst getName]]] >= 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master at '$path' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc check_memories_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
      error "floorplan: memory [$inst getName] has no place"
    }
  }
}

# Pin edge of a memory whose pins lie on the master's left edge
proc memory_pin_side {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}

# A soft blockage in front of the pins keeps placement out and leaves the room
# to the buffers that timing repair inserts there. The rows themselves stop
# at the halo, so fixed taps never stand under it.
proc hold_rooms {halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[memory_pin_side $inst] eq "east"} {
      set near [expr {[$box xMax] + round($halo * $dbu)}]
      set far [expr {$near + round($depth * $dbu)}]
      set room [odb::dbBlockage_create $block $near [$box yMin] $far [$box yMax]]
    } else {
      set near [expr {[$box xMin] - round($halo * $dbu)}]
      set far [expr {$near - round($depth * $dbu)}]
      set room [odb::dbBlockage_create $block $far [$box yMin] $near [$box yMax]]
    }
    $room setSoft
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# North edge between the memory columns: the clock at the middle, each group
# given a share of its side in proportion to its pin count
proc place_north_pins {clock west_groups east_groups layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [$die xMin]
  set high [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] - 100 * $dbu} {
      continue
    }
    if {[memory_pin_side $inst] eq "east"} {
      set low [expr {max($low, [$box xMax])}]
    } else {
      set high [expr {min($high, [$box xMin])}]
    }
  }
  set pitch [expr {round(0.048 * $dbu)}]
  set middle [expr {$pitch * (($low + $high) / 2 / $pitch) + round(0.012 * $dbu)}]
  place_pin -pin_name $clock -layer $layer \
    -location [list [expr {double($middle) / $dbu}] [expr {double([$die yMax]) / $dbu - 0.096}]] \
    -pin_size {0.024 0.192}
  set gap [expr {round(1.0 * $dbu)}]
  assign_pin_regions $west_groups [expr {$low + $gap}] [expr {$middle - $gap}]
  assign_pin_regions $east_groups [expr {$middle + $gap}] [expr {$high - $gap}]
  place_pins -hor_layers M6 -ver_layers $layer -min_distance 2 -min_distance_in_tracks
}

proc assign_pin_regions {groups start end} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  foreach group $groups {
    incr total [llength [ports_matching $group]]
  }
  set x $start
  foreach group $groups {
    set names [ports_matching $group]
    set width [expr {($end - $start) * double([llength $names]) / $total}]
    set x1 [expr {double($x) / $dbu}]
    set x2 [expr {($x + $width) / $dbu}]
    set_io_pin_constraint -pin_names $names -region top:$x1-$x2
    set x [expr {$x + $width}]
  }
}
