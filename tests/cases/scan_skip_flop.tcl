if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scan_skip_flop.tcl CHAINS_TXT NETLIST_IN NETLIST_OUT"
    exit 1
}
lassign $argv chains_path netlist_in netlist_out

# Flop 300 of chain 5 takes the SI net of flop 299, so flop 299 drops out of
# the chain and the chain is one flop short.
set chain 5
set position 300

set input [open $chains_path r]
gets $input
set names [dict create]
while {[gets $input line] >= 0} {
    lassign [split $line \t] line_chain line_position cell instance
    if {$line_chain == $chain && $line_position in [list [expr {$position - 1}] $position]} {
        if {![string match SDFH* $cell]} {
            puts stderr "chain $chain position $line_position is a $cell, not a scan flop"
            exit 1
        }
        dict set names $line_position $instance
    }
}
close $input

set input [open $netlist_in r]
set netlist [read $input]
close $input

# Returns the span of the net name on the SI pin of an instance.
proc si_span {netlist instance} {
    set start [string first "\\$instance " $netlist]
    if {$start < 0} {
        set start [string first " $instance (" $netlist]
    }
    if {$start < 0} {
        puts stderr "no instance $instance in the netlist"
        exit 1
    }
    set end [string first ";" $netlist $start]
    set pin [string first ".SI(" $netlist $start]
    if {$pin < 0 || $pin > $end} {
        puts stderr "$instance has no SI pin"
        exit 1
    }
    set first [expr {$pin + 4}]
    set last [expr {[string first ")" $netlist $first] - 1}]
    return [list $first $last]
}

lassign [si_span $netlist [dict get $names [expr {$position - 1}]]] first last
set skipped_net [string range $netlist $first $last]
lassign [si_span $netlist [dict get $names $position]] first last
set netlist [string replace $netlist $first $last $skipped_net]

set output [open $netlist_out w]
puts -nonewline $output $netlist
close $output
puts "chain $chain: [dict get $names $position] now takes SI from [string trim $skipped_net], skipping [dict get $names [expr {$position - 1}]]"
