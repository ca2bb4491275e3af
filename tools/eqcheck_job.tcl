set options [dict create -clocks clk -reset "" -reset_cycles 8 -clock_rule on -hints "" -findings "" -ignored "" -threads 4 -budget 3600]
set libraries {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {[string match -* $word]} {
        set argv [lassign $argv value]
        dict set options $word $value
    } else {
        lappend libraries $word
    }
}
if {![dict exists $options -top]} { error {usage: eqcheck_job.tcl -top NAME [-clocks LIST] [-reset LIST] [-reset_cycles N] [-clock_rule on|off] [-hints DIR] [-findings FILE] [-ignored CELLS] [-threads N] [-budget S] LIBERTY...} }

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# Findings of x, undriven nets or case pragmas in the RTL make the reference's
# unknowns a free choice for the netlist, so they switch golden_x to dont_care.
set golden_x free
set findings [dict get $options -findings]
if {$findings ne "" && [file exists $findings]} {
    set channel [open $findings]
    set text [read $channel]
    close $channel
    if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $text]} { set golden_x dont_care }
}

set top [dict get $options -top]
puts "input_paths:"
puts {  - ['in/reference.v', 'in/reference.v.boxes']}
puts {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $libraries]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted [dict get $options -clocks]]"
puts "constants: {scan_en: 0}"
# Both designs start from the named resets, held low for the given cycles, so
# that registers without a reset and the divider settle before comparing.
if {[dict get $options -reset] ne ""} {
    puts "reset: {[join [lmap port [dict get $options -reset] {format "%s: 0" $port}] {, }]}"
    puts "reset_cycles: [dict get $options -reset_cycles]"
}
# A design with a divided or gated clock needs the pulse rule off and free
# registers across clocks. Glitches and crossings are then left to the
# sign-off's crossing check.
if {[dict get $options -clock_rule] eq "off"} {
    puts "control_rule: off"
    puts "crossings: best_effort"
}
if {[dict get $options -hints] ne ""} {
    puts "hints: [quoted [list [dict get $options -hints]]]"
}
# Tap, fill and decap cells of a layout netlist have no signal pins.
if {[dict get $options -ignored] ne ""} {
    puts "ignored_cells: [quoted [dict get $options -ignored]]"
}
puts "threads: [dict get $options -threads]"
puts "budget_wall_s: [dict get $options -budget]"
puts "report_json: equiv.json"
