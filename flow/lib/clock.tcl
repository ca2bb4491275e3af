# The tree builder would put the memories on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net while the tree is
# built and are hung on the register tree afterwards. A memory behind its own
# clock gate keeps the gate, whose clock pin leaves the net instead.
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
    set gate [memory_clock_gate $iterm]
    if {$gate ne ""} {
      $net setSigType CLOCK
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
    }
    $iterm disconnect
    lappend detached $iterm $net
  }
  return $detached
}

# The clock gate that drives a memory clock pin and nothing else, if any
proc memory_clock_gate {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {$load ne $iterm} {
      error "clock: gate [[$driver getInst] getName] drives more than [[$iterm getInst] getName]"
    }
  }
  return [$driver getInst]
}

# Clock gates that drive a memory clock pin
proc memory_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend gates $inst
          break
        }
      }
    }
  }
  return $gates
}

# The memory that a memory clock gate drives
proc gated_memory {gate} {
  set net [[$gate findITerm GCLK] getNet]
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
  error "clock: gate [$gate getName] drives no memory"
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
# leaf. The memory clock pin takes 25 fF, so that buffer is a strong one. A
# memory's own clock gate takes the buffer's place, at a strong size.
proc attach_memory_clocks {detached buffer_master gate_master offset} {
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
    set gate ""
    set memory_pin $iterm
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set gate [$iterm getInst]
      set memory_pin [gated_memory $gate]
    }
    lassign [$memory_pin getAvgXY] found px py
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
    set memory [$memory_pin getInst]
    if {$best eq ""} {
      error "clock: no leaf buffer on [$root getName] for [$memory getName]"
    }
    set feed [[$best findITerm A] getNet]
    set step [expr {round($offset * $dbu)}]
    if {$gate ne ""} {
      $gate swapMaster [$db findMaster $gate_master]
      $iterm connect $feed
      set cell $gate
    } else {
      # Instance and net take different names, since a netlist reader may
      # refuse a cell named like a wire
      incr index
      set cell [odb::dbInst_create $block [$db findMaster $buffer_master] "clkbuf_memory_$index"]
      set net [odb::dbNet_create $block "clknet_memory_$index"]
      $net setSigType CLOCK
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      $iterm connect $net
    }
    if {[memory_pin_side $memory] eq "east"} {
      set bx [expr {[[$memory getBBox] xMax] + $step}]
    } else {
      set bx [expr {[[$memory getBBox] xMin] - $step - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $bx $py
    $cell setPlacementStatus PLACED
    puts "clock: [$memory getName] from the input of [$best getName] through [$cell getName]"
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
