source flow/lib/flow.tcl
source flow/[flow_env BLOCK]/setup.tcl
set stage 5_eco
set dir $build_dir/$stage
file mkdir $dir

# START DATABASE
# The routed top of the release that the change starts from, with its own
# extracted parasitics for the timing before the change
read_kit {SS FF}
read_db [flow_env ECO_START_DB]
set_dont_use $repair_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
foreach corner {SS FF} {
  read_spef -corner $corner [flow_env ECO_START_SPEF]
}
reread_constraints
report_stage $dir/start

# The patched registers' data pins and the outputs that they feed, timed
# before and after the change
proc report_patched {file} {
  set pins {}
  set in [open [flow_env ECO_OPS]]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "connect" && ![string match ${::spare_prefix}* [lindex $line 1]]} {
      lappend pins [lindex $line 1]/[lindex $line 2]
    }
  }
  close $in
  set out [open $file w]
  puts $out [format "%-44s %10s %10s" endpoint "setup ps" "hold ps"]
  foreach port [get_ports [flow_env ECO_PORTS]] {
    lappend pins [get_full_name $port]
  }
  foreach pin $pins {
    set pattern [string map {[ \\[ ] \\]} $pin]
    set object [expr {[string match */* $pin] ? [get_pins $pattern] : [get_ports $pattern]}]
    set setup [lindex [find_timing_paths -to $object -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $object -path_delay min] 0]
    puts $out [format "%-44s %10.1f %10.1f" $pin [expr {1e12 * [$setup slack]}] [expr {1e12 * [$hold slack]}]]
  }
  close $out
}
report_patched $dir/start/patched_paths.rpt

# PATCH
# The edit list comes from the patch builder: new nets, pins moved onto
# them, and start gates left without a load, whose inputs go to the tie
# net of the nearest spare cluster.
set block [ord::get_db_block]
set before [net_signatures]
global_route -start_incremental

proc nearest_tie_net {inst} {
  set best ""
  set best_distance 1e12
  lassign [$inst getLocation] x y
  foreach net [[ord::get_db_block] getNets] {
    if {![string match ${::spare_prefix}*_tie_low [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set patch [open [flow_env ECO_OPS]]
set edits 0
foreach line [split [read $patch] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [lrange $line 0 end]
  switch -- [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: net [lindex $words 1] exists already"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign [lrange $words 1 end] inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no instance $inst_name or net $net_name"
      }
      # A spare that takes a function is logic from now on
      $inst setDoNotTouch 0
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        set kept [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $kept
      }
      $iterm connect $net
    }
    free {
      set inst [$block findInst [lindex $words 1]]
      set tie [nearest_tie_net $inst]
      $tie setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $tie
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      $inst setDoNotTouch 1
      $tie setDoNotTouch 1
    }
    default {
      error "eco: cannot read edit: $line"
    }
  }
  incr edits
}
close $patch
puts "eco: $edits edits"

# REROUTE
# A net that only gained pins keeps its wire, and the router adds the
# branches to the new pins. Nets that lost or moved a pin are drawn anew.
set kept {}
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
    set lost [lmap pin [dict get $before $name] {expr {$pin in $pins ? [continue] : $pin}}]
    if {[llength $lost] == 0} {
      lappend kept $name
    }
  }
}
puts "eco: [llength $kept] nets only gained pins and keep their wires: $kept"
set rerouted 0
dict for {name pins} [net_signatures] {
  if {([dict exists $before $name] && [dict get $before $name] eq $pins) || $name in $kept} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets drawn anew"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 0

save_stage $stage
extract_routed $dir/$stage.spef
report_stage $dir
report_patched $dir/patched_paths.rpt
write_metric $dir nets_rerouted [expr {$rerouted + [llength $kept]}]
write_metric $dir nets_with_new_branches [llength $kept]
