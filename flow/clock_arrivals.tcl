source [file join [file dirname [info script]] common.tcl]

# Mean, least and most clock arrival at each functional domain's registers in
# func, at one corner with that corner's sign-off parasitics, for the
# integration notes. A neighbour balanced to these means sees the port
# windows that the port report gives.
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
if {![dict exists {ss 1 tt 1 ff 1} $corner]} {
    fail "corner $corner is not ss, tt or ff"
}
if {![file exists $spef]} {
    fail "no parasitics $spef"
}
set libs [dict get [list ss $flow(libs) tt $flow(typical_libs) ff $flow(hold_libs)] $corner]
foreach lib $libs {
    if {![file exists $lib]} {
        fail "no library $lib"
    }
    read_liberty $lib
}
read_lefs
read_def $flow(build)/final.def
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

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
