lassign $argv port source target
if {$target eq ""} { error "usage: netlist_drop_port.tcl PORT IN.v OUT.v" }

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

set count [regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header]
incr count [regsub -all ",\\s*$port\\s*\\)" $header ")" header]
incr count [regsub -all "(^|\\n)(\\s*)output(\\s+(wire\\s+)?(\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1\\2wire\\3$port;" body]
if {$count != 2} { error "port $port not found once in the header and once as an output ($count changes)" }

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
