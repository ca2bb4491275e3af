# The tree builder would put the memories on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net while the tree is
# built and are hung on the register tree afterwards.
proc detach_memory_clocks {pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: memory [$inst getName] has no clock"
    }
    $iterm disconnect
    lappend detached $iterm $net
  }
  return $detached
}

# Net at the top of the tree that a clock buffer belongs to
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Each memory clock pin gets a buffer of its own at the pin, driven from the
# net that feeds the nearest leaf buffer of its own clock (never a gated one),
# so that it sits at the depth of the registers rather than behind a loaded
# leaf. The memory clock pin takes 25 fF, so that buffer is a strong one.
proc attach_memory_clocks {detached buffer_master offset} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y [tree_root [$driver getInst]]]
  }
  if {[llength $leaves] == 0} {
    error "clock: no leaf buffers of the register tree found"
  }
  set index 0
  foreach {iterm root} $detached {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf inst x y leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf buffer on [$root getName] for [[$iterm getInst] getName]"
    }
    set memory [$iterm getInst]
    # Instance and net take different names, since a netlist reader may refuse
    # a cell named like a wire
    incr index
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set step [expr {round($offset * $dbu)}]
    if {[memory_pin_side $memory] eq "east"} {
      set bx [expr {[[$memory getBBox] xMax] + $step}]
    } else {
      set bx [expr {[[$memory getBBox] xMin] - $step - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    puts "clock: [$memory getName] from the input of [$best getName]"
  }
}

# Insertion delay and skew over the register and memory clock pins, at one corner
proc report_clock_sinks {dir clock corner} {
  set path [report_file $dir clock_latency]
  report_clock_latency -clocks $clock -scenes $corner > $path
  set in [open $path]
  set text [read $in]
  close $in
  if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency\s+([-0-9.]+)\s+skew} $text -> earliest latest skew]} {
    error "clock: no latency in $path"
  }
  write_metric $dir clock_insertion_min_ps $earliest
  write_metric $dir clock_insertion_max_ps $latest
  write_metric $dir clock_skew_ps $skew
}

proc hold_buffer_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
