# Setup misses whose paths run through delay cells of a hold repair. The
# shift-mode repair puts its cells in front of a register's whole fanout, so
# functional paths behind the same output also carry them. Those cells go,
# and any hold miss they leave is repaired again by the padding below.
proc remove_hold_cells_on_setup_misses {} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $inst]]} {
        lappend cells [get_full_name $inst]
      }
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells]} {
    remove_buffers [get_cells $cells]
  }
  puts "eco: [llength $cells] hold cells removed from setup misses"
}

proc hold_misses {mode margin endpoints} {
  if {$mode eq "shift"} {
    enter_shift_mode
  }
  set misses {}
  set to [expr {[llength $endpoints] ? [list -to $endpoints] : {}}]
  foreach path_end [find_timing_paths -path_delay min {*}$to -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [$path_end pin] [expr {1e12 * [$path_end slack]}]
  }
  if {$mode eq "shift"} {
    reread_constraints
  }
  return $misses
}

# Slacks in ps
proc pad_hold_misses {mode margin endpoints} {
  set setup_reserve 50
  set delay_cell HB2xp67_ASAP7_75t_R
  for {set round 1} {$round <= 4} {incr round} {
    set misses [hold_misses $mode $margin $endpoints]
    set padded 0
    foreach {pin slack} $misses {
      set name [get_full_name $pin]
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack ne "" && $setup_slack < $margin - $slack + $setup_reserve} {
        puts [format "eco: %s misses %s hold by %.1f ps, but its setup slack is %.1f ps" \
          $name $mode $slack $setup_slack]
        continue
      }
      # An output port gets its pad after the port buffer
      if {[$pin is_top_level_port]} {
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_ports $name]] \
          -buffer_name hold_pad -net_name hold_pad_net
      } else {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
          -buffer_name hold_pad -net_name hold_pad_net
      }
      incr padded
    }
    puts [format "eco: %s hold round %d, %d pins under %.0f ps, %d padded" \
      $mode $round [expr {[llength $misses] / 2}] $margin $padded]
    if {$padded == 0} {
      break
    }
  }
}

