source flow/lib/flow.tcl
source flow/fdt_top/setup.tcl
source flow/lib/top_spares.tcl

read_lefs
read_def [flow_env CHECK_DEF]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SPARE_DROP=CLUSTER deletes that cluster's cells before the checks and
# writes the layout so broken beside the report, to see the check fail.
set dropped [flow_env SPARE_DROP none]
if {$dropped ne "none"} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}${dropped}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed == 0} {
    error "spares: no cluster $dropped to delete"
  }
  write_def [file rootname [flow_env CHECK_DEF]]_without_$dropped.def
  puts "spares: cluster $dropped deleted, $removed cells"
}

# CLOCK DOMAIN
# A spare register's clock is traced back through clock buffers and
# inverters. It must reach the clock port without passing the control
# clock's bypass cell, or pass that cell.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port && [$bterm getIoType] eq "INPUT"} {
        return core
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_clock_ao* [string map {\\ {}} [$inst getName]]]} {
      return control
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "behind [$inst getName]"
    }
    set inputs [signal_mterms [$inst getMaster] INPUT]
    set net [[$inst findITerm [[lindex $inputs 0] getName]] getNet]
  }
  return none
}

# SPARES
# Each planned cell by name, its type, its inputs on its cluster's tie
# cell and its output open
set planned {}
foreach {cluster spec} $spare_clusters {
  foreach {master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      dict set planned [format "%s%s_%s_%d" $spare_prefix $cluster [string tolower [plain_cell_name $master]] $index] \
        [list $cluster $master none]
    }
  }
  for {set index 0} {$index < $spare_core_flops} {incr index} {
    dict set planned [format "%s%s_core_flop_%d" $spare_prefix $cluster $index] [list $cluster $spare_flop core]
  }
  if {[dict exists $spare_control_flops $cluster]} {
    for {set index 0} {$index < [dict get $spare_control_flops $cluster]} {incr index} {
      dict set planned [format "%s%s_control_flop_%d" $spare_prefix $cluster $index] [list $cluster $spare_flop control]
    }
  }
}

# SPARES TAKEN BY AN ECO
# SPARE_USED names the edit list of a metal-only ECO. The spares that it
# connects are held to their type and place only, and are left out of the
# counts and the reach below, which then tell what is left.
set used {}
if {[flow_env SPARE_USED none] ne "none"} {
  set in [open [flow_env SPARE_USED]]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "connect" && [string match ${spare_prefix}* [lindex $line 1]]} {
      dict set used [lindex $line 1] 1
    }
  }
  close $in
  puts "spares: [dict size $used] taken by the ECO of [flow_env SPARE_USED]"
}

set found [dict create]
set spare_area 0.0
dict for {name plan} $planned {
  lassign $plan cluster master domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], not a $master"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "$name is not placed"
  }
  if {[dict exists $used $name]} {
    continue
  }
  set tie_net [$block findNet ${spare_prefix}${cluster}_tie_low]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getSigType] eq "CLOCK"} {
      set seen [clock_domain $iterm]
      if {$seen ne $domain} {
        fail "$name clock is on the $seen tree, not the $domain tree"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
        fail "$name/[$mterm getName] is not on the tie of cluster $cluster"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "$name/[$mterm getName] drives [$net getName]"
    }
  }
  set type [expr {$domain eq "none" ? [plain_cell_name $master] : "${domain}_flop"}]
  dict lappend found $type [centre $inst]
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}

# Nothing else carries the spare prefix, and each tie drives only spares.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name] && ![dict exists $planned $name] && ![string match ${spare_prefix}*_tie $name]} {
    fail "$name is not in the spare plan"
  }
}
foreach {cluster spec} $spare_clusters {
  set tie_net [$block findNet ${spare_prefix}${cluster}_tie_low]
  if {$tie_net eq "NULL"} {
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match ${spare_prefix}${cluster}_* [[$iterm getInst] getName]]} {
      fail "tie of cluster $cluster drives [[$iterm getInst] getName]"
    }
  }
}

# COUNTS
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_count [tcl::mathop::+ {*}[lmap {type places} $found {llength $places}]]
puts [format "%-14s %6s" type count]
foreach type [lsort [dict keys $found]] {
  puts [format "%-14s %6d" $type [llength [dict get $found $type]]]
}
puts [format "spares: %d cells, %.1f um2, %.2f%% of the top's %d cells and %.2f%% of its %.1f um2 of cell area" \
  $spare_count $spare_area [expr {100.0 * $spare_count / $cells}] $cells [expr {100.0 * $spare_area / $area}] $area]

# REACH
# Every standard cell of the top lies within the reach of a spare of each
# type, and every register on the control clock within reach of a control
# spare register. Distances are Manhattan, between cell centres.
set types [lsort [dict keys $found]]
set gate_types [lsearch -all -inline -not $types control_flop]
foreach type $gate_types {
  dict set worst $type [list 0.0 none]
}
set control_worst [list 0.0 none]
set control_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match ${spare_prefix}* $name]} {
    continue
  }
  lassign [centre $inst] x y
  foreach type $gate_types {
    set nearest Inf
    foreach place [dict get $found $type] {
      set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
    }
    if {$nearest > [lindex [dict get $worst $type] 0]} {
      dict set worst $type [list $nearest $name]
    }
  }
  if {[is_register_master $master] && [dict exists $found control_flop]} {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin ne "" && [clock_domain $clock_pin] eq "control"} {
      incr control_registers
      set nearest Inf
      foreach place [dict get $found control_flop] {
        set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
      }
      if {$nearest > [lindex $control_worst 0]} {
        set control_worst [list $nearest $name]
      }
    }
  }
}
puts [format "reach %.1f um, worst distance by type, measured on %s" $spare_reach [flow_env CHECK_DEF]]
foreach type $gate_types {
  lassign [dict get $worst $type] distance name
  puts [format "%-14s %7.1f um  %s" $type $distance $name]
  if {$distance > $spare_reach} {
    fail [format "%s is %.1f um from the nearest spare %s" $name $distance $type]
  }
}
if {$control_registers == 0} {
  fail "no register found on the control clock"
} else {
  lassign $control_worst distance name
  puts [format "%-14s %7.1f um  %s (%d control registers)" control_flop $distance $name $control_registers]
  if {$distance > $spare_reach} {
    fail [format "control register %s is %.1f um from the nearest control spare register" $name $distance]
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] {
    puts "CHECK FAILED: $failure"
  }
  if {[llength $failures] > 30} {
    puts "CHECK FAILED: [expr {[llength $failures] - 30}] more"
  }
  exit 1
}
puts "checks passed"
