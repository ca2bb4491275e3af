# A register has a clock pin and is no clock gate.
proc is_register_master {master} {
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Mean place of the standard-cell registers whose names match one of the
# patterns, in um
proc register_centre {block patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_register_master $master]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
        set sum_y [expr {$sum_y + $y + [$master getHeight] / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no registers match $patterns"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# Mean place of the cells that drive or load ports matching the patterns,
# in um. These are the port buffers, which sit at the pins.
proc port_cell_centre {block patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells at ports $patterns"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

# Centre of a fence's top edge, in um
proc fence_top_centre {block region_name} {
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "spares: no region $region_name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc spare_instance {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend found $mterm
    }
  }
  return $found
}

# SPARE CLUSTERS
# Each cluster is laid out as a small block of cells from its centre, which
# the legalizer then moves to free sites. Every input goes to the cluster's
# tie cell, except a register's clock, which joins its domain's net before
# the tree is built, so that a later change never touches a tree.
proc insert_spare_clusters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domain_nets [dict create \
    core [[$block findBTerm $::clock_port] getNet] \
    control [[$block findBTerm clk_ctl_o] getNet]]
  dict for {domain net} $domain_nets {
    if {$net eq "NULL"} {
      error "spares: no $domain clock net"
    }
  }
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set created {}
  set nets {}

  foreach {cluster spec} $::spare_clusters {
    lassign $spec kind query domains
    switch $kind {
      registers {
        lassign [register_centre $block $query] x y count
        set source "$count registers of $query"
      }
      ports {
        lassign [port_cell_centre $block $query] x y count
        set source "$count cells at ports $query"
      }
      fence {
        lassign [fence_top_centre $block $query] x y
        set y [expr {$y + $::spare_fence_gap + 2 * $row_height}]
        set source "above $query"
      }
      default {
        error "spares: cluster $cluster has unknown kind $kind"
      }
    }

    set cells {}
    foreach {master count} $::spare_gates {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells $master [format "%s%s_%s_%d" $::spare_prefix $cluster [string tolower [plain_cell_name $master]] $index]
      }
    }
    for {set index 0} {$index < $::spare_core_flops} {incr index} {
      lappend cells $::spare_flop [format "%s%s_core_flop_%d" $::spare_prefix $cluster $index]
    }
    if {[dict exists $::spare_control_flops $cluster]} {
      for {set index 0} {$index < [dict get $::spare_control_flops $cluster]} {incr index} {
        lappend cells $::spare_flop [format "%s%s_control_flop_%d" $::spare_prefix $cluster $index]
      }
    }

    # Four rows of cells around the centre
    set tie [spare_instance $block $::spare_tie ${::spare_prefix}${cluster}_tie $x $y]
    set tie_net [odb::dbNet_create $block ${::spare_prefix}${cluster}_tie_low]
    [$tie findITerm [[lindex [signal_mterms [$tie getMaster] OUTPUT] 0] getName]] connect $tie_net
    lappend created $tie
    lappend nets $tie_net
    set widths 0.0
    foreach {master name} $cells {
      set widths [expr {$widths + double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
    }
    set row_width [expr {$widths / 4 + 1.0}]
    set cell_x [expr {$x - $row_width / 2}]
    set cell_y [expr {$y - 2 * $row_height}]
    foreach {master name} $cells {
      set inst [spare_instance $block $master $name $cell_x $cell_y]
      set cell_x [expr {$cell_x + double([[$inst getMaster] getWidth]) / $dbu}]
      if {$cell_x > $x + $row_width / 2} {
        set cell_x [expr {$x - $row_width / 2}]
        set cell_y [expr {$cell_y + $row_height}]
      }
      foreach mterm [signal_mterms [$inst getMaster] INPUT] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set domain [expr {[string match *_control_flop_* $name] ? "control" : "core"}]
          [$inst findITerm [$mterm getName]] connect [dict get $domain_nets $domain]
        } else {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend created $inst
    }
    puts [format "spares: cluster %s at (%.1f, %.1f) um, %s, %d cells" $cluster $x $y $source [llength [lmap {m n} $cells {set n}]]]
  }

  # Repair and removal leave them as they are. The registers follow once the
  # clock tree, which moves their clock pins, is built.
  foreach inst $created {
    if {![is_register_master [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "spares: [llength $created] cells in [expr {[llength $::spare_clusters] / 2}] clusters"
}

proc plain_cell_name {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

proc keep_spare_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]] && [is_register_master [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
}
