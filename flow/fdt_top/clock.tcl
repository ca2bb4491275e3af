source [file join [file dirname [info script]] .. lib top_clock.tcl]
source [file join [file dirname [info script]] .. lib top_floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_latency [lane_clock_latency_ps [dict get $lane_liberty SS] $lane_clock_latency]

# SINKS OFF THE PORT NET
# Lanes get the trunk, memories go on the register tree once it stands, and
# every other sink moves to the register tree's root net.
set port_net [clock_net_of $clock_port]
set lane_clock_pins {}
set memory_clocks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $lane_master} {
    dict set lane_clock_pins [$inst getName] $iterm
  } else {
    lappend memory_clocks $iterm $port_net
  }
}
foreach name $lane_instances {
  if {![dict exists $lane_clock_pins $name]} {
    error "clock: lane $name is not on $clock_port"
  }
}
set register_sinks [$port_net getITerms]

# TRUNK
# Large LVT buffers along the strip at the height of the clock pin, from the
# west edge to a centre buffer between lanes 1 and 2. From there the trunk
# splits in two equal branches, and each branch in two equal taps straight
# above the lane clock pins, so that every lane sees the same wire and the
# same cells whatever the wire model says.
set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set trunk_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set lane_xs [lmap name $lane_instances {pin_x [dict get $lane_clock_pins $name]}]
set centre_x [expr {([lindex $lane_xs 1] + [lindex $lane_xs 2]) / 2}]

set root [new_clock_buffer clock_trunk_root $clock_trunk_buffer $trunk_start $trunk_y]
[buffer_pin $root input] connect $port_net
set segment [new_clock_net clock_trunk_0]
[buffer_pin $root output] connect $segment
set segments [list [list $trunk_start $segment]]
set x [expr {$trunk_start + $trunk_repeater_distance}]
set index 1
while {$x < $centre_x - $trunk_repeater_distance / 2} {
  set repeater [new_clock_buffer clock_trunk_$index $clock_trunk_buffer $x $trunk_y]
  [buffer_pin $repeater input] connect $segment
  set segment [new_clock_net clock_trunk_$index]
  [buffer_pin $repeater output] connect $segment
  lappend segments [list $x $segment]
  set x [expr {$x + $trunk_repeater_distance}]
  incr index
}

set centre [new_clock_buffer clock_trunk_centre $clock_trunk_buffer $centre_x $trunk_y]
[buffer_pin $centre input] connect $segment
set branch_net [new_clock_net clock_branches]
[buffer_pin $centre output] connect $branch_net
set trunk_nets [concat [lmap entry $segments {lindex $entry 1}] [list $branch_net]]

set lane_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  set names [lmap index $pair {lindex $lane_instances $index}]
  set xs [lmap index $pair {lindex $lane_xs $index}]
  set branch_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set branch [new_clock_buffer clock_branch_$side $clock_trunk_buffer $branch_x $trunk_y]
  [buffer_pin $branch input] connect $branch_net
  set tap_net [new_clock_net clock_branch_$side]
  [buffer_pin $branch output] connect $tap_net
  lappend trunk_nets $tap_net
  foreach name $names x $xs {
    set tap [new_clock_buffer clock_tap_$name $clock_tap_buffer $x $trunk_y]
    [buffer_pin $tap input] connect $tap_net
    set net [new_clock_net clock_$name]
    [buffer_pin $tap output] connect $net
    [dict get $lane_clock_pins $name] connect $net
    lappend lane_nets $net
  }
}

# Register tree root on the trunk, above the middle of the top's registers
set register_x 0.0
foreach iterm $register_sinks {
  set register_x [expr {$register_x + [pin_x $iterm]}]
}
set register_x [expr {min($register_x / max(1, [llength $register_sinks]), $centre_x)}]
set register_tap [new_clock_buffer clock_tap_registers $clock_tap_buffer $register_x $trunk_y]
[buffer_pin $register_tap input] connect [trunk_segment_at $segments $register_x]
set register_net [new_clock_net clock_registers]
[buffer_pin $register_tap output] connect $register_net
foreach iterm $register_sinks {
  $iterm disconnect
  $iterm connect $register_net
}

# Divider and bypass mux on an early tap of their own, so that the control
# tree behind the mux can end level with the core registers.
set early_sinks {}
set divided_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    lappend divided_clocks [get_property $clock full_name]
    set source_inst [pin_instance $source]

    # The bypass mux drives the control tree's root and the forwarded clock
    # pin, so it gets the stronger drive of its kit cell.
    regsub {x1_} [[$source_inst getMaster] getName] {x2_} stronger
    set stronger_master [[ord::get_db] findMaster $stronger]
    if {$stronger_master ne "NULL"} {
      $source_inst swapMaster $stronger_master
    }
    foreach iterm [$source_inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq $register_net} {
        lappend early_sinks $iterm
        continue
      }
      # The divider's register has only an inverted output, so an inverter
      # or buffer may stand between it and the mux.
      set net [$iterm getNet]
      for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set driver_inst [$driver getInst]
        if {[is_register $driver_inst]} {
          foreach pin [$driver_inst getITerms] {
            if {[$pin getNet] eq $register_net} {
              lappend early_sinks $pin
            }
          }
          break
        }
        if {![is_buffer $driver_inst]} {
          break
        }
        set net [lindex [input_nets $driver_inst] 0]
      }
    }
  }
}
if {[llength $early_sinks]} {
  set divider_x [pin_x [lindex $early_sinks 0]]
  set divider_tap [new_clock_buffer clock_tap_divider $clock_tap_buffer $divider_x $trunk_y]
  [buffer_pin $divider_tap input] connect [trunk_segment_at $segments $divider_x]
  set divider_net [new_clock_net clock_divider]
  [buffer_pin $divider_tap output] connect $divider_net
  foreach iterm $early_sinks {
    $iterm disconnect
    $iterm connect $divider_net
  }
}

# The trunk keeps to wide, spaced wires.
create_ndr -name clock_trunk -width [list $clock_trunk_layer *2] -spacing [list $clock_trunk_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net $lane_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER AND CONTROL TREES
# The control clock is defined on the bypass mux, so its tree starts there.
set control_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    set net [get_nets -of_objects $source]
    if {$net ne ""} {
      lappend control_nets [get_full_name $net]
    }
  }
}
set_wire_rc -clock -layer $clock_rc_layer
clock_tree_synthesis -clk_nets [concat [list [$register_net getName]] $control_nets] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# MEMORY CLOCK PINS ON THE REGISTER TREE
attach_memory_clocks_buffered $memory_clocks $macro_clock_offset

# BALANCE
# A lane pin still early after the tree is padded to the latest one. The
# registers must then see the lane pin arrival plus the lane's own latency,
# and whichever side is early is padded.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_target [tcl::mathfunc::max {*}[lmap name $lane_instances {clock_arrival $name/clk}]]

set register_arrival [register_mean $clock_port $divided_clocks $divider_registers]
if {$register_arrival > $lane_target + $lane_latency + $clock_balance_tolerance} {
  set lane_target [expr {$register_arrival - $lane_latency}]
}
foreach name $lane_instances {
  set added [pad_clock_pin $name/clk $lane_target $clock_pad_buffer $clock_balance_tolerance $clock_pad_limit]
  puts [format "clock: %s pin at %.1f ps after %d pad buffers" $name [clock_arrival $name/clk] $added]
}

set register_target [expr {$lane_target + $lane_latency}]
set added 0
set register_tap_input [$register_tap getName]/[[[buffer_pin $register_tap input] getMTerm] getName]
while {[register_mean $clock_port $divided_clocks $divider_registers] < $register_target - $clock_balance_tolerance && $added < $clock_pad_limit} {
  insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $register_tap_input] \
    -buffer_name clock_pad_registers -net_name clock_pad_registers
  estimate_parasitics -placement
  incr added
}
puts [format "clock: registers at %.1f ps mean after %d pad buffers, lane registers at %.1f ps" \
  [register_mean $clock_port $divided_clocks $divider_registers] $added $register_target]

# The control registers are brought level with the core registers by delay
# in front of the divider's tap.
if {[llength $early_sinks]} {
  set divider_input [$divider_tap getName]/[[[buffer_pin $divider_tap input] getMTerm] getName]
  foreach clock $divided_clocks {
    set added 0
    while {[register_mean $clock {} {}] < $register_target - $clock_balance_tolerance && $added < $clock_pad_limit} {
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $divider_input] \
        -buffer_name clock_pad_divider -net_name clock_pad_divider
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock: %s registers at %.1f ps mean after %d pad buffers" $clock [register_mean $clock {} {}] $added]
  }
}

# The repairs that follow would resize or swap the hand-built trunk, taps and
# pads and undo the balance, so these cells are kept as they are.
set_dont_touch [get_cells {clock_trunk_* clock_branch_* clock_tap_* clock_pad_* clock_memory_*}]
