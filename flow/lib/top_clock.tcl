proc clock_net_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock: port $port has no net"
  }
  return [$bterm getNet]
}

# A netlist reader refuses a net named like a cell, so the name must be free
proc new_clock_net {name} {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "clock: net name $name is taken by a cell"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer of the tree at a place in microns, to be legalized onto a row later
proc new_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "input" && [$mterm getIoType] eq "INPUT"
        || $direction eq "output" && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "clock: [$inst getName] has no $direction pin"
}

# Each memory clock pin gets a buffer of its own beside the macro, of the
# same cell as the nearest leaf buffer and fed from the net above that leaf,
# so the pin lands level with the registers instead of loading a leaf. Only
# leaves of the core registers' own tree qualify: a leaf behind a clock gate
# or on the control tree would clock the memory wrongly. A memory's own clock
# gate takes the buffer's place, at a strong size.
proc attach_memory_clocks_buffered {detached offset root_net gate_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set register_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[is_register [$iterm getInst]]} {
          incr register_loads
        }
      }
    }
    if {$register_loads == 0 || ![is_buffer [$driver getInst]]} {
      continue
    }
    if {[tree_root [$driver getInst]] ne $root_net} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y]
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
      lassign $leaf inst x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set parent [lindex [input_nets $best] 0]
    set box [[$memory_pin getInst] getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set x [expr {double([$box xMin]) / $dbu - $offset}]
    } else {
      set x [expr {double([$box xMax]) / $dbu + $offset}]
    }
    if {$gate ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $gate_master]
      $gate setLocation [expr {round($x * $dbu)}] $py
      $gate setPlacementStatus PLACED
      $iterm connect $parent
      puts "clock: [[$memory_pin getInst] getName] on its own gate [$gate getName] below [$best getName]"
      continue
    }
    set buffer [new_clock_buffer clock_memory_$index [[$best getMaster] getName] $x [expr {double($py) / $dbu}]]
    [buffer_pin $buffer input] connect $parent
    set net [new_clock_net clock_memory_wire_$index]
    [buffer_pin $buffer output] connect $net
    $iterm connect $net
    puts "clock: [[$iterm getInst] getName] on its own buffer below [$best getName]"
    incr index
  }
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Latest arrival of the clock at a pin, in ps, with the clock propagated
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "clock: no arrival at $pin_name"
  }
  return $arrival
}

# Trunk segment net that serves a point at x, in microns
proc trunk_segment_at {segments x} {
  set chosen [lindex $segments 0 1]
  foreach entry $segments {
    if {[lindex $entry 0] <= $x} {
      set chosen [lindex $entry 1]
    }
  }
  return $chosen
}

proc register_mean {clock others excluded} {
  return [mean [register_clock_arrivals $clock $others $excluded]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay buffers in front of one input pin, added until its arrival reaches
# the target or the count runs out; returns the buffers added
proc pad_clock_pin {pin_name target cell tolerance limit} {
  set added 0
  while {[clock_arrival $pin_name] < $target - $tolerance && $added < $limit} {
    set pin [get_pins $pin_name]
    set name [string map {/ _ . _ [ _ ] _ \\ ""} $pin_name]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name clock_pad_$name -net_name clock_pad_$name
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# Mean register latency of the lane, in ps, at a clock slew at its pin, from
# the table that the lane's abstract stage writes beside its timing views
proc lane_register_latency {table slew} {
  if {![file exists $table]} {
    error "clock: no lane latency table $table"
  }
  set points {}
  set in [open $table]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[scan $line "%s %f %f %f %f" corner point mean earliest latest] != 5} {
      close $in
      error "clock: unreadable line in $table: $line"
    }
    lappend points $point $mean
  }
  close $in
  if {[llength $points] < 4} {
    error "clock: $table holds fewer than two slews"
  }
  set index 2
  while {$index < [llength $points] - 2 && $slew > [lindex $points $index]} {
    incr index 2
  }
  lassign [lrange $points $index-2 $index+1] low low_mean high high_mean
  return [expr {$low_mean + (max($slew, 0.0) - $low) * ($high_mean - $low_mean) / ($high - $low)}]
}

# Mean clock slew at the lanes' clock pins, in ps
proc lane_pin_slew {lanes} {
  return [mean [lmap name $lanes {get_property [get_pins $name/clk] slew_max_rise}]]
}

# Hold buffers whose fanout, through buffers, reaches one of the given pins
proc hold_buffers_towards {pins} {
  set targets [dict create]
  foreach pin $pins {
    dict set targets [get_full_name $pin] 1
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set frontier [list $inst]
    set hit 0
    for {set depth 0} {$depth < 8 && !$hit && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        set net [[buffer_pin $current output] getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[dict exists $targets "[$load getName]/[[$iterm getMTerm] getName]"]} {
            set hit 1
          } elseif {[string match hold* [$load getName]]} {
            lappend next $load
          }
        }
      }
      set frontier $next
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

proc instance_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc worst_hold_slack {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc pin_instance {pin} {
  set name [get_full_name $pin]
  return [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# Clock pin arrivals of the standard-cell registers of one clock, in ps.
# A generated clock's registers also count as its master's, so they are
# taken out by name.
proc register_clock_arrivals {clock {other_clocks {}} {excluded {}}} {
  set others [dict create]
  foreach other $other_clocks {
    foreach pin [all_registers -clock_pins -clock $other] {
      dict set others [get_full_name $pin] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[dict exists $others [get_full_name $pin]]} {
      continue
    }
    set inst [pin_instance $pin]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock: no register of $clock has an arrival"
  }
  return $arrivals
}

# Clock-closure record: each lane placement and each top memory against the
# top's registers. A lane's registers are taken at its pin arrival plus its
# latency. Returns the flat figures that the targets are read against.
proc report_clock_closure {path lanes lane_latency clock divided_clock excluded} {
  set block [ord::get_db_block]
  set registers [register_clock_arrivals $clock [list $divided_clock] $excluded]
  set register_mean [mean $registers]
  set sinks $registers
  set cell_area [instance_area [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set inst
  }]]
  set worst_hold 1e9
  set out [open $path w]
  puts $out [format "%-34s %10s %10s %10s %10s" sink insertion skew hold hold_area]
  puts $out [format "%-34s %10s %10s %10s %10s" "" ps ps ps um2]
  set hold [worst_hold_slack -to [all_registers -data_pins -clock $clock]]
  puts $out [format "%-34s %10.1f %10.1f %10s %10s" "top registers, mean" $register_mean 0.0 $hold ""]
  set divided [register_clock_arrivals $divided_clock]
  puts $out [format "%-34s %10.1f %10.1f %10s %10s" "$divided_clock registers, mean" [mean $divided] \
    [expr {[mean $divided] - $register_mean}] "" ""]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [pin_instance $pin]
    foreach pattern $excluded {
      if {$inst ne "NULL" && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set arrival [get_property $pin arrival_max_rise]
        puts $out [format "%-34s %10.1f %10.1f %10s %10s" "clock source [string map {\\ ""} [$inst getName]]" \
          $arrival [expr {$arrival - $register_mean}] "" ""]
      }
    }
  }
  puts $out [format "%-34s %10.1f %10.1f %10s %10s" "top registers, earliest" [tcl::mathfunc::min {*}$registers] \
    [expr {[tcl::mathfunc::min {*}$registers] - $register_mean}] "" ""]
  puts $out [format "%-34s %10.1f %10.1f %10s %10s" "top registers, latest" [tcl::mathfunc::max {*}$registers] \
    [expr {[tcl::mathfunc::max {*}$registers] - $register_mean}] "" ""]
  set lane_master [[[$block findInst [lindex $lanes 0]] getMaster] getName]
  foreach name $lanes {
    set insertion [expr {[clock_arrival $name/clk] + $lane_latency}]
    lappend sinks $insertion
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold_in [worst_hold_slack -to $inputs]
    set hold_out [worst_hold_slack -through $outputs]
    set hold [expr {$hold_in eq "" ? $hold_out : $hold_out eq "" ? $hold_in : min($hold_in, $hold_out)}]
    if {$hold ne ""} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
    set area [instance_area [hold_buffers_towards $inputs]]
    puts $out [format "%-34s %10.1f %10.1f %10s %10.1f" $name $insertion \
      [expr {$insertion - $register_mean}] $hold $area]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $lane_master} {
      continue
    }
    set name [$inst getName]
    set insertion [clock_arrival $name/clk]
    lappend sinks $insertion
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set hold [worst_hold_slack -to $inputs]
    if {$hold ne ""} {
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
    set area [instance_area [hold_buffers_towards $inputs]]
    puts $out [format "%-34s %10.1f %10.1f %10s %10.1f" [string map {\\ ""} $name] $insertion \
      [expr {$insertion - $register_mean}] $hold $area]
  }
  set hold_area [instance_area [lmap inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set inst
  }]]
  set figures [dict create \
    insertion_ps [tcl::mathfunc::max {*}$sinks] \
    skew_ps [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] \
    divided_insertion_ps [tcl::mathfunc::max {*}$divided] \
    divided_skew_ps [expr {[tcl::mathfunc::max {*}$divided] - [tcl::mathfunc::min {*}$divided]}] \
    hold_slack_ps $worst_hold \
    hold_buffer_pct [expr {100 * $hold_area / $cell_area}]]
  puts $out ""
  puts $out [format "hold buffers %.1f um2, %.2f%% of the cell area" $hold_area [dict get $figures hold_buffer_pct]]
  dict for {key value} $figures {
    puts $out [format "%-24s %.1f" $key $value]
  }
  close $out
  return $figures
}

# Tree root net of a register clock pin, through the buffers of the tree and
# the pads in front of its gate
proc pin_tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set name [[$driver getInst] getName]
    if {![string match clkbuf* $name] && ![string match clock_pad_input* $name]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A tap of the tree for the clock gates on a root net: a buffer fed from the
# given net, which takes every gate's clock pin off the root net
proc gate_tap {root_net feed_net name x y master} {
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
  if {[llength $gates] == 0} {
    return ""
  }
  set tap [new_clock_buffer $name $master $x $y]
  [buffer_pin $tap input] connect $feed_net
  set net [new_clock_net ${name}_wire]
  [buffer_pin $tap output] connect $net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock: [llength $gates] clock gates on $name"
  return $tap
}

# Mean register arrival under one tap of the tree, in ps. With gated set,
# only registers behind a clock gate on that tap count, else only the others.
proc tap_mean {tap_net gated} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [pin_instance $pin]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set root [pin_tree_root [$inst findITerm [get_property $pin lib_pin_name]]]
    set driver [$root getFirstOutput]
    set behind_gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    if {$behind_gate != $gated} {
      continue
    }
    if {$behind_gate} {
      set root [pin_tree_root [[$driver getInst] findITerm CLK]]
    }
    if {$root ne $tap_net} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock: no register under [$tap_net getName]"
  }
  return [mean $arrivals]
}

# Pads in front of one pin until the registers under a tap reach the target
proc pad_tap {pin_name tap_net gated target cell tolerance limit name} {
  set added 0
  while {[tap_mean $tap_net $gated] < $target - $tolerance && $added < $limit} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock: %s %s registers at %.1f ps after %d pad buffers" [$tap_net getName] \
    [expr {$gated ? "gated" : "direct"}] [tap_mean $tap_net $gated] $added]
  return $added
}

# CLOCK BALANCE

# Clock arrival at every register and memory clock pin, in ps, by instance
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set name [get_full_name $pin]
    dict set arrivals [string range $name 0 [expr {[string last / $name] - 1}]] $arrival
  }
  return $arrivals
}

# Clock input pins fed by a net through the buffers of the tree. Registers,
# memories and clock gates end the search.
proc tree_loads {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        # Register clock pins are of the clock type, which isInputSignal leaves out
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![[$inst getMaster] isBlock]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Mean arrival of the registers behind one clock gate, in ps
proc gate_mean {gate arrivals} {
  set values {}
  foreach iterm [tree_loads [output_net $gate]] {
    # The database escapes the brackets that the timer's names leave bare
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [mean $values]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq ""} {
    error "clock: no arrival at [get_full_name [sta_pin $iterm]]"
  }
  return $arrival
}

# Nets above a clock input pin, through the buffers of the tree, each with
# the arrival at the input of the buffer that it feeds. The search stops at
# the trunk, which feeds the lanes and must not be loaded further.
proc feed_points {iterm} {
  set points {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [string match clock_trunk* [$inst getName]] || [string match clock_branch* [$inst getName]]} {
      break
    }
    set input [lindex [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set pin
    }] 0]
    if {$input eq ""} {
      break
    }
    set upper [$input getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || [string match clock_trunk* [[$upper_driver getInst] getName]]} {
      break
    }
    lappend points [list $upper [pin_arrival $input]]
    set net $upper
  }
  return $points
}

# A clock input whose sinks end later than the target is moved up its tree to
# the net whose arrival takes off about that much. Returns 1 when it moved.
proc raise_feed {iterm late} {
  set here [pin_arrival $iterm]
  set best ""
  set best_error $late
  foreach point [feed_points $iterm] {
    lassign $point net arrival
    set error [expr {abs($here - $arrival - $late)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "clock: %s fed from %s, %.1f ps late before" [[$iterm getInst] getName] [$best getName] $late]
  return 1
}

# Delay buffers in front of one clock input pin
proc pad_input {iterm count cell name} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -buffer_name $name -net_name $name
  }
}

# Every clock gate fed from a tap, and every memory clock pin, is brought to
# the target arrival: sinks that end late are fed from higher up the tree,
# early ones get delay buffers in front of their clock input, counted from
# the delay of one pad, and a second round corrects the count.
proc balance_clock_inputs {tap_nets memory_pins target tolerance pad_cell pad_delay limit} {
  set inputs {}
  set ::memory_of_buffer [dict create]
  foreach net $tap_nets {
    foreach iterm [tree_loads $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        lappend inputs $iterm gate
      }
    }
  }
  # A memory's own buffer is moved or padded, and its clock pin is measured
  foreach iterm $memory_pins {
    set input [memory_clock_input $iterm]
    dict set ::memory_of_buffer [[$input getInst] getName] $iterm
    lappend inputs $input memory
  }

  set arrivals [sink_arrivals]
  set moved 0
  foreach {iterm kind} $inputs {
    set arrival [sink_group_arrival $iterm $kind $arrivals]
    if {$arrival ne "" && $arrival > $target + $tolerance} {
      incr moved [raise_feed $iterm [expr {$arrival - $target}]]
    }
  }
  estimate_parasitics -placement

  set padded 0
  foreach round {1 2} {
    set arrivals [sink_arrivals]
    foreach {iterm kind} $inputs {
      set arrival [sink_group_arrival $iterm $kind $arrivals]
      if {$arrival eq "" || $arrival >= $target - $tolerance} {
        continue
      }
      set count [expr {$round == 1 ? max(1, round(($target - $arrival) / $pad_delay)) : 1}]
      set count [expr {min($count, $limit)}]
      pad_input $iterm $count $pad_cell clock_pad_input
      incr padded $count
    }
    estimate_parasitics -placement
  }

  set arrivals [sink_arrivals]
  set spread {}
  foreach {iterm kind} $inputs {
    set arrival [sink_group_arrival $iterm $kind $arrivals]
    if {$arrival ne ""} {
      lappend spread $arrival
    }
  }
  puts [format "clock: %d gates and memories, %d fed from higher up, %d pad buffers, arrivals %.1f to %.1f ps against %.1f" \
    [expr {[llength $inputs] / 2}] $moved $padded [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target]
}

# Clock input of the buffer or clock gate that a memory has to itself
proc memory_clock_input {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    return [[$driver getInst] findITerm CLK]
  }
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "clock: [[$iterm getInst] getName] has no clock buffer of its own"
  }
  return [buffer_pin [$driver getInst] input]
}

# Arrival that a clock input is balanced by: the mean of a gate's registers,
# or the memory's own clock pin
proc sink_group_arrival {iterm kind arrivals} {
  if {$kind eq "gate"} {
    return [gate_mean [$iterm getInst] $arrivals]
  }
  set memory_pin [dict get $::memory_of_buffer [[$iterm getInst] getName]]
  set name [string map {\\ ""} [[$memory_pin getInst] getName]]
  if {[dict exists $arrivals $name]} {
    return [dict get $arrivals $name]
  }
  return [pin_arrival $memory_pin]
}

# Memory clock pins of the top, as ODB terminals
proc memory_clock_pins {lane_master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $lane_master} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# The same balance on a routed design, in two steps: the moves are chosen on
# the extracted parasitics first, and made once the router follows changes.
# The latest inputs move first, each net higher up takes at most feed_limit
# of them, and a tap's own wire takes none: 38 control gates moved onto the
# control gate tap's wire once slowed the edge of its tree so much that their
# registers ended 200 ps late, and 12 there still cost 27 ps of hold at
# clk_ctl_o.
proc plan_clock_inputs {tap_nets memory_pins target tolerance pad_delay limit feed_limit} {
  set ::memory_of_buffer [dict create]
  set inputs {}
  foreach net $tap_nets {
    foreach iterm [tree_loads $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        lappend inputs $iterm gate
      }
    }
  }
  foreach iterm $memory_pins {
    set input [memory_clock_input $iterm]
    dict set ::memory_of_buffer [[$input getInst] getName] $iterm
    lappend inputs $input memory
  }
  set arrivals [sink_arrivals]
  set ordered {}
  foreach {iterm kind} $inputs {
    set arrival [sink_group_arrival $iterm $kind $arrivals]
    if {$arrival ne ""} {
      lappend ordered [list $iterm $arrival]
    }
  }
  set plan {}
  set fed [dict create]
  foreach entry [lsort -real -decreasing -index 1 $ordered] {
    lassign $entry iterm arrival
    if {$arrival > $target + $tolerance} {
      set late [expr {$arrival - $target}]
      set here [pin_arrival $iterm]
      set best ""
      set best_error $late
      foreach point [feed_points $iterm] {
        lassign $point net feed_arrival
        set name [$net getName]
        if {[dict exists $fed $name] && [dict get $fed $name] >= $feed_limit} {
          continue
        }
        if {[string match clock_tap* [[[$net getFirstOutput] getInst] getName]]} {
          continue
        }
        set error [expr {abs($here - $feed_arrival - $late)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best ne ""} {
        dict incr fed [$best getName]
        lappend plan [list $iterm feed $best $arrival]
      }
    } elseif {$arrival < $target - $tolerance} {
      set count [expr {min($limit, max(1, round(($target - $arrival) / $pad_delay)))}]
      lappend plan [list $iterm pad $count $arrival]
    }
  }
  return $plan
}

# Pads left driving nothing once their input was fed from further up
proc remove_loose_pads {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clock_pad_input* [$inst getName]]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [tree_loads $net]] > 0} {
        continue
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  return $removed
}

proc apply_clock_plan {plan pad_cell} {
  foreach step $plan {
    lassign $step iterm action value arrival
    set name [[$iterm getInst] getName]
    if {$action eq "feed"} {
      $iterm disconnect
      $iterm connect $value
      puts [format "clock: %s at %.1f ps fed from %s" $name $arrival [$value getName]]
    } else {
      pad_input $iterm $value $pad_cell clock_pad_input
      puts [format "clock: %s at %.1f ps gets %d pad buffers" $name $arrival $value]
    }
  }
}
