source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/[flow_env BLOCK]/setup.tcl

read_lefs
read_def [flow_env CHECK_DEF]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# OUTLINE AND UTILIZATION
if {abs([$core dx] - round($core_width * $dbu)) > 1 || abs([$core dy] - round($core_height * $dbu)) > 1} {
  fail "core is [microns [$core dx]] x [microns [$core dy]] um, setup gives $core_width x $core_height"
}
if {[$core dy] <= [$core dx]} {
  fail "core is not taller than wide"
}
# A placed lane sits a point or two under its routed figure
set utilization [core_utilization]
set tolerance 0.03
puts [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > $tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $tolerance}] [expr {100 * $target_utilization}]]
}

# MEMORIES
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 6} {
  fail "[llength $memories] memories, the lane holds 6"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set side [memory_pin_side $inst]
  if {$west && $side ne "east" || !$west && $side ne "west"} {
    fail "memory $name ([$inst getOrient]) has its pins away from the logic"
  }
  set gap [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {$gap > round(0.05 * $dbu)} {
    fail "memory $name stands [microns $gap] um from the core edge"
  }
  if {![$inst isFixed]} {
    fail "memory $name is not fixed"
  }
}

# KEEP-OUTS
# No standard cell may enter a memory's halo, and the pin side keeps its wider one
set halos {}
foreach inst $memories {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set pin_halo [expr {round($pin_side_halo * $dbu) - 1}]
  set x1 [expr {[$box xMin] - ([memory_pin_side $inst] eq "west" ? $pin_halo : $halo)}]
  set x2 [expr {[$box xMax] + ([memory_pin_side $inst] eq "east" ? $pin_halo : $halo)}]
  lappend halos [list [$inst getName] $x1 [expr {[$box yMin] - $halo}] $x2 [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {[incr intruders] <= 10} {
        fail "cell [$inst getName] lies in the halo of $name"
      }
    }
  }
}
set hold_rooms 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr hold_rooms
  }
}
if {$hold_rooms != [llength $memories]} {
  fail "$hold_rooms soft blockages kept for hold buffers, one a memory expected"
}

# PINS
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name on $layer, not $supply_pin_layer"
        }
        continue
      }
      if {$layer ne $pin_layer} {
        fail "pin $name on $layer, not $pin_layer"
      }
      if {[$box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
foreach name {clk rst_n test_mode scan_en band_valid band_ready hit_valid hit_ready csc_valid} {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "port $name is missing"
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    fail "supply $net has no pins"
  }
}
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > round(2.0 * $dbu)} {
  fail "clock pin at [microns $clock_x] um, not in the middle of the north edge"
}

# ROUTING LAYERS
set top_routing [[[$block getDataBase] getTech] findLayer $max_signal_layer]
if {$max_signal_layer ne "M6"} {
  fail "flow routes signals up to $max_signal_layer, the lane stops at M6"
}
# Wiring is read from the DEF text, where each segment names its layer
set tech [[$block getDataBase] getTech]
set in [open [flow_env CHECK_DEF]]
set section ""
set high_layers {}
while {[gets $in line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS)\M} $line -> section]} {
    continue
  }
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fail "DEF wiring names an unknown layer $layer_name"
    } elseif {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
      dict incr high_layers "$section $layer_name"
    }
  }
}
close $in
dict for {key count} $high_layers {
  fail "$count wires of [lindex $key 0] on [lindex $key 1], above $max_signal_layer"
}

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN to the buffer at scan_out
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] && ![scan_excluded_name [$inst getName] $scan_exclude]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] registers are not scan registers, such as [lindex $plain_flops 0]"
}
# Nets reached from a net through buffers and inverters that repair inserted
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $out_bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set out_net [$out_bterm getNet]
  set net [$bterm getNet]
  set length 0
  set reaches_out 0
  while {$net ne "NULL"} {
    set next {}
    foreach reached [buffered_nets $net] {
      if {$reached eq $out_net} {
        set reaches_out 1
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $chain passes [$next getName] twice"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set reaches_out 0
    set net [[$next findITerm QN] getNet]
  }
  if {!$reaches_out} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan registers are on no chain"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  if {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
    fail "chains are unbalanced: $lengths"
  }
}
puts "scan chains: $lengths"

# VERDICT
foreach message $failures {
  puts "FLOORPLAN CHECK FAILED: $message"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
