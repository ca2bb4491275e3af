source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/[flow_env BLOCK]/setup.tcl

read_lefs
read_def [flow_env CHECK_DEF]
set block [ord::get_db_block]
set failures {}

# LIMITS
set slvt_share_limit 0.32             ;# of the cells
set hold_buffer_share_limit 0.10      ;# of the cell area

# THRESHOLD FLAVORS
# Cells are the logic and clock cells. Taps, fill and decaps carry no logic
# and are left out of the count.
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [fill_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  lappend failures "no cells found in [flow_env CHECK_DEF]"
} else {
  set slvt_share [expr {double($slvt_cells) / $cells}]
  puts [format "SLVT cells %d of %d (%.1f%%, limit %.0f%%)" $slvt_cells $cells \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
  if {$slvt_share > $slvt_share_limit} {
    lappend failures [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] \
      [expr {100 * $slvt_share_limit}]]
  }
}

# HOLD BUFFERS
# The hold repair names every cell it inserts hold<N>
set area [cell_area]
set hold_area [hold_buffer_area]
if {$area <= 0} {
  lappend failures "no cell area found"
} else {
  set hold_share [expr {$hold_area / $area}]
  puts [format "hold buffers %.1f of %.1f um2 (%.1f%%, limit %.0f%%)" $hold_area $area \
    [expr {100 * $hold_share}] [expr {100 * $hold_buffer_share_limit}]]
  if {$hold_share >= $hold_buffer_share_limit} {
    lappend failures [format "hold buffers take %.1f%% of the cell area, the limit is under %.0f%%" \
      [expr {100 * $hold_share}] [expr {100 * $hold_buffer_share_limit}]]
  }
}

foreach message $failures {
  puts "LANE CHECK FAILED: $message"
}
if {[llength $failures]} {
  exit 1
}
puts "lane check: passed"
