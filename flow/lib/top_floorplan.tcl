proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers of the top at the far end of each signal pin of a lane. A lane
# input is driven from a register through buffers only; a lane output may
# pass a reset or enable gate before it lands, so the search goes forward
# through up to two gates there.
proc lane_link_registers {lane} {
  set found [dict create]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          break
        }
        if {![is_buffer $inst]} {
          break
        }
        set net [lindex [input_nets $inst] 0]
      }
      continue
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach other [$current getITerms] {
          set inst [$other getInst]
          if {$inst eq $lane || [[$inst getMaster] isBlock] || ![$other isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
          } elseif {[output_net $inst] ne "NULL"} {
            lappend next [output_net $inst]
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

# Span of a lane's signal pins along its north edge, in microns
proc lane_pin_span {lane} {
  set low 1e12
  set high -1e12
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  return [list $low $high]
}

proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins in a row from a start point, a step apart
proc place_pin_row {names layer start_x start_y step_x step_y size} {
  set x $start_x
  set y $start_y
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# Centre lines of a supply net's straps on one layer, in microns
proc strap_centres {net_name layer_name direction} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$direction eq "vertical"} {
        lappend centres [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      } else {
        lappend centres [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}
