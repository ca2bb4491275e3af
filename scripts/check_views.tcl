source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/fdt_top/setup.tcl

set views_dir [flow_env VIEWS_DIR]
set work_dir [flow_env VIEWS_WORK]
set corner [flow_env CORNER SS]
file mkdir $work_dir

# VIEWS
set expected {fdt_top.gds fdt_lane.lef fdt_top.lef fdt_top_func.sdc fdt_top_shift.sdc}
foreach block {fdt_lane fdt_top} {
  lappend expected $block.v ${block}_power.v
  foreach view_corner {SS TT FF} {
    lappend expected ${block}_$view_corner.lib ${block}_$view_corner.spef
  }
}
foreach view_corner {SS TT FF} {
  lappend expected fdt_top_$view_corner.sdc
}
set failures {}
foreach name $expected {
  set path $views_dir/$name
  if {![file exists $path]} {
    lappend failures "views: $name is missing"
  } elseif {[file size $path] == 0} {
    lappend failures "views: $name is empty"
  }
}
set manifest $views_dir/MANIFEST.txt
if {![file exists $manifest] || [file size $manifest] == 0} {
  lappend failures "views: MANIFEST.txt is missing or empty"
} else {
  set in [open $manifest]
  set listed [lmap line [split [read $in] \n] {lindex $line end}]
  close $in
  foreach name $expected {
    if {$name ni $listed} {
      lappend failures "views: $name is not in MANIFEST.txt"
    }
  }
}
if {[llength $failures]} {
  report_failures $failures
}

# ABSTRACT
read_lef $tech_lef
read_lef $views_dir/fdt_top.lef
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $views_dir/fdt_top_$corner.lib

# A board of the top's own ports around one instance of the abstract
set master [[ord::get_db] findMaster fdt_top]
if {$master eq "NULL"} {
  report_failures [list "views: fdt_top.lef holds no macro fdt_top"]
}
set ranges {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[llength [get_lib_pins -quiet fdt_top/$name]] == 0} {
    lappend failures "views: LEF pin $name is not in fdt_top_$corner.lib"
  }
  set index {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict lappend ranges $name {*}$index
  dict set directions $name [string tolower [$mterm getIoType]]
}
set board $work_dir/fdt_top_board_$corner.v
set out [open $board w]
puts $out "module fdt_top_board ([join [dict keys $ranges] {, }]);"
dict for {name indices} $ranges {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  fdt_top u_top ([join [lmap name [dict keys $ranges] {format .%s(%s) $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $board
link_design fdt_top_board
read_sdc $views_dir/fdt_top_$corner.sdc

# PORT TIMING
# The functional constraints take the scan inputs out of timing and the
# resets out of hold. The model has no arc to the forwarded clock pin, so
# clk_ctl_o is timed on the netlist only. The reset bound leaves clock
# latency out, but the model's reset checks have it folded in, so their
# figure is not that bound and is left out.
set untimed {scan_in {max min} reset {min}}
set unmodelled {forwarded_clock}
set not_comparable {reset {max}}
set groups {noc noc_* box box_* control ctl_* reset rst* scan_in scan_in* scan_out scan_out* forwarded_clock clk_ctl_o}

proc worst_slack {from_or_to ports side} {
  set paths [find_timing_paths $from_or_to $ports -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts [format "%-16s %-9s %6s %10s %10s" group direction ports setup hold]
foreach {group pattern} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      continue
    }
    set arcs 0
    foreach port $ports {
      incr arcs [llength [get_timing_edges -to [get_pins u_top/[get_name $port]]]]
    }
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      if {$arcs == 0} {
        set slack "no arc"
        if {$group ni $unmodelled} {
          lappend failures "model: no timing arc at the $group ${direction}s"
        }
      } elseif {[dict exists $not_comparable $group] && $side in [dict get $not_comparable $group]} {
        set slack "n/a"
      } else {
        set slack [worst_slack $from_or_to $ports $side]
      }
      if {$slack eq ""} {
        set slack "untimed"
        if {![dict exists $untimed $group] || $side ni [dict get $untimed $group]} {
          lappend failures "ports: $group $direction has no timed path ($side)"
        }
      }
      lappend slacks $slack
    }
    puts [format "%-16s %-9s %6d %10s %10s" $group $direction [llength $ports] {*}$slacks]
  }
}
report_failures $failures
