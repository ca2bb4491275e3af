source flow/lib/flow.tcl
source flow/fdt_top/setup.tcl

# A spare joins pins around it, and the net that it drives must settle
# within a quarter of the core period at the slow corner, with the
# constraints' late derates and the flow's wire model. Each spare type
# drives an INVx1 across a straight wire, and the wire is lengthened until
# the load's input arrives a quarter period after the spare's own input or
# clock. The shortest such wire of all types is the cluster reach.
set sdc [open $sdc_file]
if {![regexp -line {^create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period]} {
  error "spare reach: no core clock in $sdc_file"
}
close $sdc
set budget [expr {$period / 4}]
set input_slew 40                     ;# ps at the spare's input or clock pin
set load_master INVx1_ASAP7_75t_L

proc plain_cell {name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} name
  return $name
}

read_kit SS
set masters [lsort -unique [concat [dict keys $spare_gates] [list $spare_flop]]]
set timed {}
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare reach: no cell $name"
  }
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  # Tie cells have no input, so nothing is timed through them. Every other
# input of a spare is on one port, which keeps every arc alive.
  if {[llength [$master getMTerms]] > 3 && $output ne ""} {
    lappend timed $name $output
  }
}

# NETLIST
file mkdir $build_dir/spare_reach
set netlist $build_dir/spare_reach/spare_reach.v
set out [open $netlist w]
puts $out "module spare_reach (clk, [join [lmap {name output} $timed {format "in_%s, y_%s" [plain_cell $name] [plain_cell $name]}] {, }]);"
puts $out "  input clk;"
foreach {name output} $timed {
  set tag [plain_cell $name]
  puts $out "  input in_$tag;"
  puts $out "  output y_$tag;"
  puts $out "  wire w_$tag;"
  set master [[ord::get_db] findMaster $name]
  set pins {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin eq $output} {
      lappend pins ".$pin\(w_$tag\)"
    } elseif {[$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
      lappend pins ".$pin\(clk\)"
    } else {
      lappend pins ".$pin\(in_$tag\)"
    }
  }
  puts $out "  $name spare_$tag ([join $pins {, }]);"
  puts $out "  $load_master load_$tag (.A(w_$tag), .Y(y_$tag));"
}
puts $out "endmodule"
close $out

# PLACEMENT
# One row a type, the spare at the west end and its load moved along the row.
read_verilog $netlist
link_design spare_reach
set span 600.0
set pitch 4.32
set height [expr {(([llength $timed] / 2) + 2) * $pitch}]
initialize_floorplan -die_area [list 0 0 [expr {$span + 20}] $height] \
  -core_area [list 2.16 2.16 [expr {$span + 18}] [expr {$height - 2.16}]] -site $site
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc put {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
set y $pitch
foreach {name output} $timed {
  set tag [plain_cell $name]
  put spare_$tag 4.32 $y
  put load_$tag [expr {4.32 + $span / 2}] $y
  set y [expr {$y + $pitch}]
}

# CONSTRAINTS
create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_input_transition $input_slew [all_inputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]
set_parasitic_model

# The spare's delay with its wire, from its input or clock pin to the load
proc stage_delay {name output} {
  set tag [plain_cell $name]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells spare_$tag] -filter "direction == input"] {
    set from [get_property $pin arrival_max_rise]
    if {$from eq "" || $from eq "INF" || $from eq "-INF"} {
      continue
    }
    foreach edge {arrival_max_rise arrival_max_fall} {
      set to [get_property [get_pins load_$tag/A] $edge]
      if {$to eq "" || $to eq "INF" || $to eq "-INF"} {
        error "spare reach: no arrival at load_$tag/A"
      }
      set worst [expr {max($worst, $to - $from)}]
    }
    break
  }
  return $worst
}

# SEARCH
# Bisection on each row's wire length, 0.1 um apart at the end
set low [dict create]
set high [dict create]
foreach {name output} $timed {
  dict set low $name 0.0
  dict set high $name $span
}
for {set step 0} {$step < 13} {incr step} {
  set y $pitch
  foreach {name output} $timed {
    set length [expr {([dict get $low $name] + [dict get $high $name]) / 2}]
    put load_[plain_cell $name] [expr {4.32 + $length}] $y
    set y [expr {$y + $pitch}]
  }
  estimate_parasitics -placement
  foreach {name output} $timed {
    set length [expr {([dict get $low $name] + [dict get $high $name]) / 2}]
    if {[stage_delay $name $output] <= $budget} {
      dict set low $name $length
    } else {
      dict set high $name $length
    }
  }
}

# REPORT
set reach $span
puts [format "spare reach: a quarter of %.2f ps is %.1f ps at SS, late derates, %s wire model, input slew %d ps" \
  $period $budget $signal_rc_layer $input_slew]
puts [format "%-24s %10s" cell "reach_um"]
foreach {name output} $timed {
  set length [dict get $low $name]
  if {$length >= $span - 1} {
    error "spare reach: $name reaches past the $span um row"
  }
  if {$length <= 0.5} {
    error "spare reach: $name misses the budget on any wire"
  }
  puts [format "%-24s %10.1f" $name $length]
  set reach [expr {min($reach, $length)}]
}
puts [format "cluster reach: %.1f um" $reach]
