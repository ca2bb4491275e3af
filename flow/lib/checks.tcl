# Unconstrained endpoints, missing clocks or delays, loops. Endpoints that
# the block's setup names as excepted in this mode may stand unconstrained.
proc setup_failures {dir {excepted {}}} {
  set path $dir/check_setup.rpt
  check_setup -verbose > $path
  set failures {}
  set section ""
  set unconstrained {}
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^Warning: There are ([0-9]+) unconstrained endpoints} $line -> count]} {
      set section unconstrained
      set unconstrained_line $line
      continue
    }
    if {$section eq "unconstrained" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend unconstrained $name
      continue
    }
    set section ""
    if {[regexp -nocase {warning|error|unconstrained|no clock|loop} $line]} {
      lappend failures "constraints: $line"
    }
  }
  close $in
  if {[info exists unconstrained_line]} {
    set left [lmap name $unconstrained {
      if {[llength [lmap pattern $excepted {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
      set name
    }]
    if {[llength $unconstrained] != $count || [llength $left]} {
      lappend failures "constraints: $unconstrained_line [join $left]"
    }
  }
  return $failures
}

# Memories fixed, inside the core, on the manufacturing grid and apart
proc memory_placement_failures {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "memory $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "memory $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "memory $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend failures "memory $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend failures "no memory found"
  }
  return $failures
}

# Every supply pin on its net, and each grid connected. Before legalization the
# cells stand off the rails, so only the grid itself is checked then.
proc supply_failures {{cells_on_rails 1}} {
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$cells_on_rails ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      lappend failures "power grid $net: $message"
    }
  }
  return $failures
}

proc report_failures {failures} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAILED: $failure"
  }
  if {[llength $failures]} {
    error "[llength $failures] checks failed"
  }
  puts "checks passed"
}
