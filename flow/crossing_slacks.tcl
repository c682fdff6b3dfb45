source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

# Every bounded crossing of the functional constraints at SS, with its bound
# and its worst slack, on the final DEF and the sign-off run's parasitics.
# Sign-off judges the bounds; this lists them for the run records.
set spef $::env(SLACK_SPEF)
open_corner_design ss $spef func

# Each crossing is named by the register stems at both ends.
proc stems {cells} {
    set names [lmap cell $cells { regsub -all {\[[0-9]+\]|\$.*$} [get_full_name $cell] {} }]
    return [join [lsort -unique $names] " "]
}

set dir $flow(build)/reports
file mkdir $dir
set report $dir/crossing_slacks.txt
set channel [open $report w]
puts $channel "# func SS, cclk $cclk_period ps, parasitics $spef"
puts $channel [format "%-6s %8s %10s %10s  %s" launch bound_ps arrival_ps slack_ps "from -> to"]
set worst ""
foreach {clock from to} $crossings {
    set bound [dict get $crossing_bound $clock]
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        close $channel
        fail "no path from [stems $from] to [stems $to]"
    }
    set slack [get_property [lindex $ends 0] slack]
    set arrival [expr {$bound - $slack}]
    puts $channel [format "%-6s %8.1f %10.1f %10.1f  %s -> %s" $clock $bound $arrival $slack [stems $from] [stems $to]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
close $channel
puts "CROSSING SLACKS written to $report, worst [format %.1f $worst] ps"
