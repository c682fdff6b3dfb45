# A copy of the LEF with egr_data[0] moved 0.5 um east: check_view_pins must fail.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
set start [string first "PIN egr_data\[0\]\n" $text]
set end [string first "END egr_data\[0\]\n" $text]
if {$start < 0 || $end < 0} {
    puts "ERROR: $source has no pin egr_data\[0\]"
    exit 1
}
set pin [string range $text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin rect x1 y1 x2 y2]} {
    puts "ERROR: egr_data\[0\] has no shape in $source"
    exit 1
}
set moved [format "RECT %.3f %s %.3f %s ;" [expr {$x1 + 0.5}] $y1 [expr {$x2 + 0.5}] $y2]
set pin [string map [list $rect $moved] $pin]
set channel [open $target w]
puts -nonewline $channel [string replace $text $start $end $pin]
close $channel
