source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/[flow_env BLOCK]/setup.tcl

set stage [flow_env POWER_STAGE 3_place]
set activity_file [flow_env POWER_ACTIVITY]
load_stage $stage TT
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# Pin activity of the last sign-off workload, in toggles per second, matched
# by name. A pin that the netlist has since gained keeps the tool's default.
set_cmd_units -time ns -capacitance pF -resistance kOhm
set in [open $activity_file]
while {[gets $in line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
    set activity([string map {\\ {}} $key]) [list [expr {$density * 1e-9}] $duty]
  }
}
close $in
set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr matched
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "power: $matched pins annotated from [array size activity] in $activity_file"

# A memory behind its own clock gate sees clock edges only in the cycles that
# its enable is high, and the same workload gives that duty at the macro's
# enable pin.
foreach gate [memory_gates] {
  set memory [[gated_memory $gate] getInst]
  set name [$memory getName]
  lassign $activity($name.clk) clock_density
  lassign $activity($name.ce_in) enable_density duty
  set density [expr {$clock_density * $duty}]
  foreach pin [list [get_pins $name/clk] [get_pins [$gate getName]/GCLK]] {
    set_power_activity -pins $pin -density $density -duty [expr {0.5 * $duty}]
  }
  puts [format "power: %s clocked in %.4f of cycles" $name $duty]
}

# REPORTS
report_power
set total 0.0
foreach memory [get_cells -filter "ref_name =~ fakeram*" *] {
  set power [sta::instance_power $memory [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts [format "power: %s %.3f mW" [get_full_name $memory] [expr {1000.0 * [lindex $power 3]}]]
}
puts [format "power: memories %.3f mW" [expr {1000.0 * $total}]]
