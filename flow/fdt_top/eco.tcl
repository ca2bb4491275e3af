source flow/lib/hold.tcl

# OPEN THE ROUTED DESIGN
remove_fillers
global_route -start_incremental

# The tree is left as the clock stage balanced it. Padding the groups again
# on the routed wires moved them apart by 25 to 50 ps and turned 22 ends
# within the hold margin into 127 misses.

# LAST VIOLATIONS
# Cells that the repair leaves alone stay locked, so only new and resized ones move
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend untouched [$inst getName]
  }
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# SHIFT-MODE HOLD
# In shift mode the bypass clocks the control registers ahead of the core
# registers, and a few control-to-core paths miss hold at the fast corner.
# A hold repair in that mode also delays wires that the functional mode times
# against one core cycle (setup -267 ps when tried), so each missing pin gets
# a delay cell of its own, and only where its functional setup slack pays for it.
pad_hold_misses shift $hold_margin {}

# OUTPUT HOLD
# Here the output budgets count from the mean of the top's own registers. In
# flat timing they count from the mean of both levels, which the lanes'
# registers pull later at FF. The box outputs had 29.9 ps of hold here and
# -0.5 ps flat, the noc outputs 31.7 and -1.8 ps. So the outputs keep a
# margin that covers that difference, in both modes. The forwarded clock has
# its own window and is left out.
set data_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "clk_ctl_o"} {
    lappend data_outputs $port
  }
}
pad_hold_misses func $output_hold_margin $data_outputs
pad_hold_misses shift $output_hold_margin $data_outputs

# Delay cells put in for hold drive slowly, and four pins behind them passed
# the slew limit, so the electrical repair runs once more. Sign-off's
# extraction read 3% more slew than the router's on those pins, so a margin
# is kept.
repair_design -slew_margin 10
set block [ord::get_db_block]
foreach name $untouched {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# REROUTE
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/5_eco/drc.rpt -droute_end_iter 64 -verbose 0

# LEFTOVER VIOLATIONS
# The ECO with the output hold pads left two M2 end-of-line misses between
# a register's pin and a passing wire, which three more routes with those
# nets first did not clear, and mirroring the registers shut in their
# neighbours' pins. Each cell at a marker is moved two sites along its row
# and legalized, and its nets and those at the markers are routed anew.
proc violation_sources {report kind} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set in [open $report]
  foreach line [split [read $in] \n] {
    foreach {-> name} [regexp -all -inline "$kind:(\\S+)" $line] {
      lappend names $name
    }
  }
  close $in
  return [lsort -unique $names]
}

set report $build_dir/5_eco/drc.rpt
set marked [violation_sources $report inst]
if {[llength $marked]} {
  set block [ord::get_db_block]
  remove_fillers
  set routed_nets [net_signatures]
  global_route -start_incremental
  set step [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
  set untouched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend untouched $inst
    }
  }
  foreach name $marked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name at a routing violation"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    puts "eco: $name moved by two sites"
  }
  detailed_placement
  foreach inst $untouched {
    $inst setPlacementStatus PLACED
  }
  foreach name [violation_sources $report net] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  destroy_changed_wires $routed_nets
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report -droute_end_iter 64 -verbose 0
}
