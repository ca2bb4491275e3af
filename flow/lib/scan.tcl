proc scan_excluded_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Each register but the excluded ones becomes an SDFH of the same drive and Vt.
# The masters differ in pin count, so the instance is rebuilt under its own name.
proc scan_swap_flops {exclude enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
      continue
    }
    if {[scan_excluded_name [$inst getName] $exclude]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    # A fenced register keeps its fence
    set group [$inst getGroup]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }
  return $count
}

proc connected_signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc instance_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc instance_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Order by location: the chain's strip is split at its middle, run south in the
# west half and back north in the east half, so both ends lie near the pins.
proc chain_order {flops} {
  set xs [lsort -integer [lmap inst $flops {instance_x $inst}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach inst $flops {
    set key [list [instance_y $inst] [instance_x $inst] $inst]
    if {[instance_x $inst] < $split} {
      lappend down $key
    } else {
      lappend up $key
    }
  }
  set order {}
  foreach key [lsort -integer -decreasing -index 0 $down] {
    lappend order [lindex $key 2]
  }
  foreach key [lsort -integer -increasing -index 0 $up] {
    lappend order [lindex $key 2]
  }
  return $order
}

# Registers on one clock net stay together, so that a link joins two groups
# of the clock tree only where the chain moves on to the next net, and a
# hold pad is needed only there. The nets follow chain_order by their
# centres, and each net's registers run in bands of rows, east and west in
# turn, so that neighbours in the chain share a leaf buffer.
proc chain_order_by_clock {flops} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # NET ORDER
  set centres {}
  dict for {name insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      incr sum_x [instance_x $inst]
      incr sum_y [instance_y $inst]
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $name]
  }
  set xs [lsort -integer [lmap centre $centres {lindex $centre 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach centre $centres {
    if {[lindex $centre 0] < $split} {
      lappend down $centre
    } else {
      lappend up $centre
    }
  }
  set names [concat [lmap centre [lsort -integer -decreasing -index 1 $down] {lindex $centre 2}] \
               [lmap centre [lsort -integer -increasing -index 1 $up] {lindex $centre 2}]]

  # BANDS WITHIN A NET
  set band [expr {round($::scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set order {}
  foreach name $names {
    set keys {}
    foreach inst [dict get $members $name] {
      set row [expr {[instance_y $inst] / $band}]
      set x [instance_x $inst]
      lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
      lappend order [lindex $key 2]
    }
  }
  return $order
}

# Chains cut the placed scan registers into strips of equal count from west to
# east. A chain inverts at every SDFH (QN only); the shift test accounts for it.
proc scan_stitch_chains {chains in_prefix out_prefix buffer_master {order_proc chain_order}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [instance_x $inst] $inst]
    }
  }
  set flops [lmap key [lsort -integer -index 0 $flops] {lindex $key 1}]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan registers for $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order [$order_proc [lrange $flops $first $last]]

    set previous [port_net "${in_prefix}\[$chain\]"]
    # A hardened block that drives the output port carries chains of its own,
    # joined in the RTL from the input port. The chain then goes on from the
    # block's pin, and only the last register drives the port.
    set out_net [port_net "${out_prefix}\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set block_net [odb::dbNet_create $block "scan_block_out_$chain"]
        $iterm disconnect
        $iterm connect $block_net
        set previous $block_net
      }
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[plain_name [$inst getName]]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The output port's tie cell gives way to a buffer from the last register
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        if {[connected_signal_pins $driver] == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set location [[[lindex $order end] findITerm QN] getBBox]
    $buffer setLocation [$location xMin] [$location yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $order] registers"
  }
}

# Sinks split by location into groups of at most fanout, each driven by a
# buffer at its centre; the buffers are grouped the same way up to the port.
proc location_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set count [llength $sorted]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [location_groups [lrange $sorted $cut end] $fanout]]
}

proc buffer_tree {port buffer_master fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set root [port_net $port]
  set items {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm [expr {round($x)}] [expr {round($y)}]]
  }
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set drivers {}
    foreach group [location_groups $items $fanout] {
      set name "${port}_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      [$buffer findITerm Y] connect $net
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $root
      lappend drivers [list $input $x $y]
      incr count
    }
    set items $drivers
    incr level
  }
  puts "scan: $count buffers in $level levels under $port"
}
