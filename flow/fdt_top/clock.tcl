source [file join [file dirname [info script]] .. lib top_clock.tcl]
source [file join [file dirname [info script]] .. lib top_floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_latency_table [dict get $lane_latency SS]
set lane_latency_ss [lane_register_latency $lane_latency_table $lane_pin_slew_estimate]
puts [format "clock: lane registers %.1f ps after the pin at %.1f ps of slew, from %s" \
  $lane_latency_ss $lane_pin_slew_estimate $lane_latency_table]

# SINKS OFF THE PORT NET
# Lanes get the trunk, memories go on the register tree once it stands, and
# every other sink moves to the register tree's root net.
set port_net [clock_net_of $clock_port]
set lane_clock_pins {}
set memory_clocks {}
set memory_gate_cells [memory_gates]
foreach gate $memory_gate_cells {
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne $port_net} {
    error "clock: memory clock gate [$gate getName] is not on $clock_port"
  }
  $iterm disconnect
  lappend memory_clocks $iterm $port_net
}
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
set segment [new_clock_net clock_trunk_wire_0]
[buffer_pin $root output] connect $segment
set segments [list [list $trunk_start $segment]]
set x [expr {$trunk_start + $trunk_repeater_distance}]
set index 1
while {$x < $centre_x - $trunk_repeater_distance / 2} {
  set repeater [new_clock_buffer clock_trunk_$index $clock_trunk_buffer $x $trunk_y]
  [buffer_pin $repeater input] connect $segment
  set segment [new_clock_net clock_trunk_wire_$index]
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
  set tap_net [new_clock_net clock_branch_wire_$side]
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

# Divider and bypass mux on a tap of their own
set early_sinks {}
set divider_cells {}
set divided_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      lappend divided_clocks [get_property $clock full_name]
    }
  }
}

# The bypass mux drives the forwarded clock pin until the tree is built, and
# the control tree's root, so it gets the stronger drive of its kit cell.
set bypass_mux [[[[$block findBTerm clk_ctl_o] getNet] getFirstOutput] getInst]
regsub {x1_} [[$bypass_mux getMaster] getName] {x2_} stronger
set stronger_master [[ord::get_db] findMaster $stronger]
if {$stronger_master ne "NULL"} {
  $bypass_mux swapMaster $stronger_master
}
lappend divider_cells $bypass_mux
foreach iterm [$bypass_mux getITerms] {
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
    lappend divider_cells $driver_inst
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
# The tap hangs on the trunk beside the register tap, and the divider, its
# inverter and the mux move next to it, so that the control and core trees
# share the trunk's wire and part only in cells. Fed from the trunk where they
# happened to be placed, they started the control tree about 130 ps after the
# core registers' tree. Hung on the port ahead of the trunk, with pads behind
# the mux to catch up at the slow corner, the control registers came 94 ps
# ahead of the core registers at the fast corner, and the hold pads on the
# control-to-core paths then cost those paths 59 ps of setup.
if {[llength $early_sinks]} {
  set divider_x [expr {$register_x - 3 * $divider_offset}]
  set divider_tap [new_clock_buffer clock_tap_divider $clock_tap_buffer $divider_x $trunk_y]
  [buffer_pin $divider_tap input] connect [trunk_segment_at $segments $divider_x]
  # The divider's register and inverter start the control tree. With the
  # smallest cells the divided clock left the mux about 120 ps after the
  # bypassed one, which shift mode then saw as hold on every control path.
  foreach inst [lsort -unique $divider_cells] {
    set name [[$inst getMaster] getName]
    if {[regsub {^DFFHQNx[12]_} $name DFFHQNx3_ stronger] || [regsub {^INVx[1-3]_} $name INVx4_ stronger]} {
      set stronger_master [[ord::get_db] findMaster $stronger]
      if {$stronger_master ne "NULL"} {
        $inst swapMaster $stronger_master
      }
    }
  }
  set cell_x [expr {round(($divider_x + $divider_offset) * $dbu)}]
  foreach inst [lsort -unique $divider_cells] {
    $inst setLocation $cell_x [expr {round($trunk_y * $dbu)}]
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
  }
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

# CLOCK GATES AND CONTROL TAPS
# The tree builder does not balance a gate against the registers beside it,
# which left the registers behind the gates about 150 ps late. So the gates
# of each clock hang on a tap of their own, and the registers behind them are
# padded apart from the others once the trees stand. The core's gate tap is
# fed from the trunk. The mux drives two taps, one for the control registers
# and one for the control gates, and no tree of its own.
set mux_net [[$block findBTerm clk_ctl_o] getNet]
lassign [[[$mux_net getFirstOutput] getInst] getLocation] mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set mux_y [expr {double($mux_y) / $dbu}]
set core_gate_tap [gate_tap $register_net [trunk_segment_at $segments $register_x] \
  clock_tap_gates $register_x $trunk_y $clock_tap_buffer]
set control_gate_tap [gate_tap $mux_net $mux_net clock_tap_control_gates $mux_x $mux_y $clock_tap_buffer]

set control_tap [new_clock_buffer clock_tap_control $clock_tap_buffer $mux_x $mux_y]
set control_net [new_clock_net clock_control_registers]
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $control_gate_tap} {
    $iterm disconnect
    $iterm connect $control_net
  }
}
[buffer_pin $control_tap input] connect $mux_net
[buffer_pin $control_tap output] connect $control_net

set gate_nets {}
foreach tap [list $core_gate_tap $control_gate_tap] {
  if {$tap ne ""} {
    lappend gate_nets [[[buffer_pin $tap output] getNet] getName]
  }
}

# The gates' outputs get trees of their own, or the builder leaves them
# unbuffered with hundreds of registers on one gate.
set memory_gate_nets [lmap gate $memory_gate_cells {[[$gate findITerm GCLK] getNet] getName}]
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
set gated_nets [lsort -unique [lmap pin [get_pins -of_objects $gate_cells -filter "direction == output"] {
  set name [get_full_name [get_nets -of_objects $pin]]
  if {$name in $memory_gate_nets} continue
  set name
}]]
puts "clock: [llength $gated_nets] gated clock nets"

# The tool settings may add options of the tree builder (CLOCK_TREE_ARGS).
# One tree builder delayed the tree behind one gate by 107 ps on its own to
# spare hold cells, which the skew limit does not allow.
set tree_args [expr {[info exists ::env(CLOCK_TREE_ARGS)] ? $::env(CLOCK_TREE_ARGS) : ""}]
set_wire_rc -clock -layer $clock_rc_layer
clock_tree_synthesis -clk_nets [concat $gated_nets [list [$register_net getName] [$control_net getName]] $gate_nets] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_args

# BYPASS INPUT
# In shift mode the control registers take clk through the mux's bypass
# input, which skips the divider's clock-to-output and its inverter, so they
# ended well before the core registers and hold repair in shift mode loaded
# the control-to-core paths with delay that the functional mode then missed
# setup by. The bypass input is padded towards the functional arrival, but
# only while the mux's gating check keeps its hold margin, since the divider
# must still change after clk rises there.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $early_sinks]} {
  set bypass_pin ""
  set divided_pin ""
  foreach iterm [$bypass_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $divider_net} {
      set bypass_pin [$bypass_mux getName]/[[$iterm getMTerm] getName]
      continue
    }
    # The divided input is driven by the divider register through at most
    # one inverter.
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![is_register $driver_inst] && [is_buffer $driver_inst]} {
      set driver [[lindex [input_nets $driver_inst] 0] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
    }
    if {[is_register $driver_inst]} {
      set divided_pin [$bypass_mux getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$bypass_pin eq "" || $divided_pin eq ""} {
    error "clock: bypass and divided inputs of [$bypass_mux getName] not found"
  }
  set added 0
  while {$added < $clock_pad_limit} {
    set before [lmap cell [get_cells -quiet clock_pad_bypass*] {get_full_name $cell}]
    insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $bypass_pin] \
      -buffer_name clock_pad_bypass -net_name clock_pad_bypass
    estimate_parasitics -placement
    set gating_hold [worst_hold_slack -through [get_pins $divided_pin]]
    if {$gating_hold eq "" || $gating_hold < $clock_gating_margin} {
      foreach cell [get_cells clock_pad_bypass*] {
        if {[get_full_name $cell] ni $before} {
          remove_buffers [get_full_name $cell]
        }
      }
      estimate_parasitics -placement
      break
    }
    incr added
  }
  set functional_arrival [tap_mean $control_net 0]
  set gating_hold [worst_hold_slack -through [get_pins $divided_pin]]
  enter_shift_mode
  puts [format "clock: %d pad buffers at the bypass input, control registers at %.1f ps in shift mode and %.1f ps in the functional mode, gating hold %s ps" \
    $added [tap_mean $control_net 0] $functional_arrival $gating_hold]
  reread_constraints
}

# MEMORY CLOCK PINS ON THE REGISTER TREE
attach_memory_clocks_buffered $memory_clocks $macro_clock_offset $register_net $memory_clock_gate

# FORWARDED CLOCK
# clk_ctl_o must leave with the control registers' edge, not the mux's, so
# the port moves from the mux output to a buffer of its own in the control
# tree. It is fed one level above the leaf nearest the pin, which makes up
# for its wire to the pin.
set forward_port [$block findBTerm clk_ctl_o]
set pin_box [[lindex [$forward_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set forward_leaf ""
set forward_distance 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} {
    continue
  }
  if {[tree_root [$driver getInst]] ne $control_net} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$forward_leaf eq "" || $distance < $forward_distance} {
    set forward_leaf [$driver getInst]
    set forward_distance $distance
  }
}
if {$forward_leaf eq ""} {
  error "clock: no leaf buffer of the control tree found for clk_ctl_o"
}
$forward_port disconnect
$mux_net rename clock_control_root
set forward_net [odb::dbNet_create $block clk_ctl_o]
$forward_net setSigType CLOCK
$forward_port connect $forward_net
lassign [[$forward_leaf findITerm A] getAvgXY] found leaf_x leaf_y
set forward_buffer [new_clock_buffer clock_forward [[$forward_leaf getMaster] getName] \
  [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]
set forward_feed [[$forward_leaf findITerm A] getNet]
set parent [$forward_feed getFirstOutput]
if {$parent ne "NULL" && [string match clkbuf* [[$parent getInst] getName]]} {
  set forward_feed [[[$parent getInst] findITerm A] getNet]
}
[buffer_pin $forward_buffer input] connect $forward_feed
[buffer_pin $forward_buffer output] connect $forward_net
puts [format "clock: clk_ctl_o from beside %s, %.1f um from the pin" [$forward_leaf getName] \
  [expr {double($forward_distance) / $dbu}]]

# BALANCE
# A lane pin still early after the tree is padded to the latest one. The
# registers must then see the lane pin arrival plus the lane's own latency,
# and whichever side is early is padded.
set_propagated_clock [all_clocks]
set lane_to_registers [expr {$lane_latency_ss + $clock_register_offset}]
estimate_parasitics -placement
set lane_target [tcl::mathfunc::max {*}[lmap name $lane_instances {clock_arrival $name/clk}]]

set register_arrival [register_mean $clock_port $divided_clocks $divider_registers]
if {$register_arrival > $lane_target + $lane_to_registers + $clock_balance_tolerance} {
  set lane_target [expr {$register_arrival - $lane_to_registers}]
}

# Control registers that still end late take the whole core along, as far as
# the insertion limit leaves room, because they can only be padded later.
foreach clock $divided_clocks {
  set control_arrival [register_mean $clock {} {}]
  if {$control_arrival > $lane_target + $lane_to_registers + $clock_balance_tolerance} {
    set lane_target [expr {min($control_arrival - $clock_balance_tolerance, $clock_target_limit) - $lane_to_registers}]
    puts [format "clock: %s registers at %.1f ps, core target raised to %.1f ps" \
      $clock $control_arrival [expr {$lane_target + $lane_to_registers}]]
  }
}
foreach name $lane_instances {
  set added [pad_clock_pin $name/clk $lane_target $clock_pad_buffer $clock_balance_tolerance $clock_pad_limit]
  puts [format "clock: %s pin at %.1f ps after %d pad buffers" $name [clock_arrival $name/clk] $added]
}

# The registers follow the lanes as padded, at the mean register latency for
# the slew that the pins now see.
set lane_arrival [mean [lmap name $lane_instances {clock_arrival $name/clk}]]
set lane_slew [lane_pin_slew $lane_instances]
set lane_latency_ss [lane_register_latency $lane_latency_table $lane_slew]
set register_target [expr {$lane_arrival + $lane_latency_ss + $clock_register_offset}]
puts [format "clock: lane pins at %.1f ps and %.1f ps of slew, lane registers at %.1f ps, top registers aimed at %.1f ps" \
  $lane_arrival $lane_slew [expr {$lane_arrival + $lane_latency_ss}] $register_target]
set register_tap_input [$register_tap getName]/[[[buffer_pin $register_tap input] getMTerm] getName]
pad_tap $register_tap_input $register_net 0 $register_target $clock_pad_buffer \
  $clock_balance_tolerance $clock_pad_limit clock_pad_registers
if {$core_gate_tap ne ""} {
  pad_tap [$core_gate_tap getName]/A [[buffer_pin $core_gate_tap output] getNet] 1 $register_target $clock_pad_buffer \
    $clock_balance_tolerance $clock_pad_limit clock_pad_gates
}

# The control registers and those behind the control gates are each brought
# level with the core registers by delay in front of their own tap.
pad_tap [$control_tap getName]/A $control_net 0 $register_target $clock_pad_buffer \
  $clock_balance_tolerance $clock_pad_limit clock_pad_control
if {$control_gate_tap ne ""} {
  pad_tap [$control_gate_tap getName]/A [[buffer_pin $control_gate_tap output] getNet] 1 $register_target \
    $clock_pad_buffer $clock_balance_tolerance $clock_pad_limit clock_pad_control_gates
}

# GATES AND MEMORIES
# Each gate's registers, and each memory clock pin, are brought to the same
# target. A gate with many registers has a deeper tree of its own and ended
# up to 90 ps late, so it is fed from higher up the tap's tree.
set gate_nets {}
foreach tap [list $core_gate_tap $control_gate_tap] {
  if {$tap ne ""} {
    lappend gate_nets [[buffer_pin $tap output] getNet]
  }
}
balance_clock_inputs $gate_nets [memory_clock_pins $lane_master] $register_target \
  $clock_balance_tolerance $clock_pad_buffer $clock_pad_delay $clock_pad_limit

# The repairs that follow would resize or swap the hand-built trunk, taps and
# pads and undo the balance, so these cells are kept as they are.
set_dont_touch [get_cells {clock_trunk_* clock_branch_* clock_tap_* clock_pad_* clock_memory_* clock_forward}]
foreach gate $memory_gate_cells {
  set_dont_touch [get_cells [$gate getName]]
}
foreach inst [lsort -unique $divider_cells] {
  set_dont_touch [get_cells [$inst getName]]
}

# The spare registers are on their trees now, and are kept from repair.
source [file join [file dirname [info script]] .. lib top_spares.tcl]
keep_spare_registers
