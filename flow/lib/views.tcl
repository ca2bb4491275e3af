# The set_driving_cell lines go to a file of their own
proc split_driving_cells {sdc model_file drivers_file} {
  set in [open $sdc]
  set model [open $model_file w]
  set drivers [open $drivers_file w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell} $line]} {
      puts $drivers $line
    } else {
      puts $model $line
    }
  }
  close $in
  close $model
  close $drivers
}

proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# Written constraints as one command a line, continuations joined
proc sdc_commands {path} {
  set commands {}
  foreach line [split [string map [list "\\\n" " "] [read_text $path]] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend commands $line
    }
  }
  return $commands
}

# Clock arrival at a register pin less the clock edge, in ps
proc reference_latency {pin clock edge side} {
  set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "views: no $side $edge arrival of $clock at $pin"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  return [expr {$arrival - $edge_time}]
}

# A port budget counted from a register, as a dict, or empty for any other
# command. The written constraints give one port a command.
proc port_budget {command} {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $command -> verb delay options pin ports]} {
    return {}
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    error "views: no clock in: $command"
  }
  if {![regexp {^\[get_ports \{([^\}]*)\}\]$} $ports -> port]} {
    error "views: a port budget names more than one port: $command"
  }
  set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
  set sides [lmap side {max min} {expr {[string match "* -$side *" " $options "] ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {max min}
  }
  return [dict create verb $verb delay $delay options $options pin $pin ports $ports \
    clock $clock edge $edge sides $sides port $port]
}

# REFERENCE LATENCIES
# For every budget and side, the clock latency that the boundary budget adds,
# in ps: the reference register's arrival, early or late as the timer takes
# it, less the pessimism that the timer removes on the clock path shared by
# the reference and the port's worst path. The register is the one that the
# constraints pick in this session.
proc write_reference_latencies {handoff out_file} {
  set references {}
  set lines {}
  foreach command [sdc_commands $handoff] {
    set budget [port_budget $command]
    if {![dict size $budget]} {
      continue
    }
    dict with budget {}
    if {![dict exists $references $clock]} {
      set picked [at_mean_arrival $clock]
      set index [lsearch -exact $picked -reference_pin]
      if {$index < 0} {
        error "views: the constraints pick no reference register for $clock"
      }
      set reference [get_full_name [lindex $picked [expr {$index + 1}]]]
      dict set references $clock $reference
      puts [format "views: %s counts from %s, %.1f to %.1f ps, the written constraints from %s" $clock $reference \
        [reference_latency $reference $clock rise min] [reference_latency $reference $clock rise max] $pin]
    }
    set reference [dict get $references $clock]
    foreach side $sides {
      set from_or_to [expr {$verb eq "set_input_delay" ? "-from" : "-to"}]
      set paths [find_timing_paths $from_or_to [get_ports $port] -path_delay $side]
      set credit [expr {[llength $paths] ? 1e12 * [[lindex $paths 0] check_crpr] : 0.0}]
      # An output's required time follows the capturing clock, which is early for setup
      if {$verb eq "set_output_delay"} {
        set arrival [reference_latency $reference $clock $edge [expr {$side eq "max" ? "min" : "max"}]]
        set latency [expr {-($arrival + $credit)}]
      } else {
        set latency [expr {[reference_latency $reference $clock $edge $side] - $credit}]
      }
      lappend lines [list $verb $side $edge $port [format %.4f $latency] $reference [format %.4f $credit]]
    }
  }
  if {![llength $lines]} {
    error "views: $handoff holds no port budget"
  }
  set out [open $out_file w]
  puts $out [join $lines \n]
  close $out
}

# BOUNDARY CONSTRAINTS
# The timing model knows only its ports, so the written constraints are
# brought to them for one corner. A budget counted from a reference register
# gets the reference latency of its side added. A clock generated inside the
# block is moved onto the port that its source clock enters by, and its ports
# are then timed against it alone. Derates and checks that name inner cells
# have nothing to apply to. The model's setup and hold values already hold
# the global derates but its clock-to-output arcs do not, so those derates
# stay.
proc write_boundary_sdc {handoff latencies_file out_file} {
  set latencies {}
  foreach line [split [string trim [read_text $latencies_file]] \n] {
    lassign $line verb side edge port latency
    dict set latencies [list $verb $side $edge $port] $latency
  }
  set moved {}
  set port_clocks {}
  set inner_clocks {}
  set body {}
  foreach command [sdc_commands $handoff] {
    if {[regexp {^current_design } $command]
        || [regexp {^(set_timing_derate|set_clock_gating_check) .*get_(cells|lib_cells)} $command]} {
      continue
    }
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]*)\}\]$} $command -> name port]} {
      dict lappend port_clocks $port $name
    }
    if {[regexp {^create_generated_clock -name (\S+) (.*)$} $command -> name options]} {
      foreach {pin port} $moved {
        set options [string map [list "\[get_pins {$pin}\]" "\[get_ports {$port}\]"] $options]
      }
      if {[regexp {^(.*) \[get_pins \{([^\}]*)\}\]$} $options -> options pin]} {
        if {![regexp {\-source \[get_ports \{([^\}]*)\}\]} $options -> port]} {
          error "views: generated clock $name has no port as its source"
        }
        if {![dict exists $port_clocks $port]} {
          error "views: no clock enters by port $port for $name"
        }
        if {![string match *-master_clock* $options]} {
          set options "$options -master_clock \[get_clocks {[lindex [dict get $port_clocks $port] 0]}\]"
        }
        lappend moved $pin $port
        set options "$options -add \[get_ports {$port}\]"
        lappend inner_clocks $name $port
      }
      lappend body "create_generated_clock -name $name $options"
      continue
    }
    set budget [port_budget $command]
    if {[dict size $budget]} {
      dict with budget {}
      foreach side $sides {
        set key [list $verb $side $edge $port]
        if {![dict exists $latencies $key]} {
          error "views: $latencies_file has no latency for $key"
        }
        set side_options [expr {[llength $sides] == 1 ? $options : "-$side $options"}]
        lappend body [format "%s %.4f %s %s" $verb [expr {$delay + [dict get $latencies $key]}] $side_options $ports]
      }
      continue
    }
    if {[regexp {get_pins|get_cells} $command]} {
      error "views: no boundary form of: $command"
    }
    lappend body $command
  }

  # A generated clock on the clock port reaches the same model pin as its
  # master, so the ports of each domain are kept to their own clock.
  foreach {name port} $inner_clocks {
    foreach master [expr {[dict exists $port_clocks $port] ? [dict get $port_clocks $port] : {}}] {
      lappend body "set_false_path -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
      lappend body "set_false_path -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
    }
  }

  set out [open $out_file w]
  puts $out [join $body \n]
  close $out
}

# Rectangles that tile a rectilinear die outline, from the DEF's DIEAREA, in
# microns: one for each span between the outline's x coordinates
proc die_rectangles {def} {
  set text [read_text $def]
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu]} {
    error "views: no units in $def"
  }
  if {![regexp {DIEAREA((?:\s*\(\s*-?[0-9]+\s+-?[0-9]+\s*\))+)\s*;} $text -> points]} {
    error "views: no DIEAREA in $def"
  }
  set corners [regexp -all -inline -- {-?[0-9]+} $points]
  if {[llength $corners] == 4} {
    lassign $corners x0 y0 x1 y1
    set corners [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
  }
  set edges {}
  set count [expr {[llength $corners] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    lappend edges [list {*}[lrange $corners [expr {2 * $index}] [expr {2 * $index + 1}]] \
      {*}[lrange $corners [expr {2 * $next}] [expr {2 * $next + 1}]]]
  }
  set xs [lsort -integer -unique [lmap {x y} $corners {set x}]]
  set rectangles {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    set ys {}
    foreach edge $edges {
      lassign $edge ax ay bx by
      if {$ay == $by && $middle > min($ax, $bx) && $middle < max($ax, $bx)} {
        lappend ys $ay
      }
    }
    foreach {bottom top} [lsort -integer $ys] {
      lappend rectangles [lmap value [list $left $bottom $right $top] {expr {double($value) / $dbu}}]
    }
  }
  return $rectangles
}

# The abstract's obstructions cover the bounding box, the top's notch too.
# Each obstruction rectangle is cut back to the die's own outline.
proc clip_lef_to_die {lef def} {
  set rectangles [die_rectangles $def]
  set lines {}
  set inside 0
  set clipped 0
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set cut [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
          lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$cut]
        }
      }
      incr clipped
      continue
    }
    lappend lines $line
  }
  if {$clipped == 0} {
    error "views: no obstruction found in $lef"
  }
  set out [open $lef w]
  puts -nonewline $out [join $lines \n]
  close $out
}
