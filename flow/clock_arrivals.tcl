source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

# Mean, least and most clock arrival at each functional domain's registers in
# func, at one corner with that corner's sign-off parasitics, for the
# integration notes. A neighbour balanced to these means sees the port
# windows that the port report gives.
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
open_corner_design $corner $spef func

set dir $flow(build)/reports
file mkdir $dir
set channel [open $dir/clock_arrivals_$corner.txt w]
puts $channel "# func $corner, parasitics $spef"
puts $channel [format "%-6s %9s %9s %9s %9s" clock registers mean_ps least_ps most_ps]
foreach clock $flow(functional_clocks) {
    set figures [clock_figures $clock default]
    if {[dict get $figures count] == 0} {
        close $channel
        fail "no register of $clock has a clock arrival"
    }
    puts $channel [format "%-6s %9d %9.1f %9.1f %9.1f" $clock [dict get $figures count] \
        [dict get $figures mean] [dict get $figures least] [dict get $figures most]]
}
close $channel
