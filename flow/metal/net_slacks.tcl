source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. corner.tcl]

# The worst path through each net that the metal fix changes, setup at SS or
# hold at FF in functional mode, and the snapshot crossing into the two read
# bits that the fix touches, on a final DEF and its sign-off parasitics. It
# runs on release 3.1 and on release 3.2 for the run records; a net that a
# release lacks is given as such.
set corner $::env(SLACK_CORNER)
set spef $::env(SLACK_SPEF)
set nets_file $::env(SLACK_NETS)
foreach file [list $spef $nets_file $flow(build)/final.def] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {$corner ni {ss ff}} {
    fail "SLACK_CORNER is $corner, not ss or ff"
}
set delay [expr {$corner eq "ss" ? "max" : "min"}]
open_corner_design $corner $spef func

proc worst {ends} {
    if {![llength $ends]} {
        return [list - - -]
    }
    set end [lindex $ends 0]
    return [list [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set dir $flow(build)/reports
file mkdir $dir
set report $dir/metal_net_slacks_$corner.txt
set channel [open $report w]
puts $channel "# func [string toupper $corner], [expr {$delay eq "max" ? "setup" : "hold"}], parasitics $spef"
puts $channel [format "%-28s %9s  %s" net slack_ps "from -> to"]
set found 0
foreach name [split [string trim [read [open $nets_file]]] "\n"] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $channel [format "%-28s %9s  %s" $name - "not in this release"]
        continue
    }
    incr found
    lassign [worst [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack]] slack from to
    puts $channel [format "%-28s %9s  %s -> %s" $name $slack $from $to]
}
if {!$found} {
    close $channel
    fail "no net of $nets_file is in this release"
}

# SNAPSHOT CROSSING
# The counter snapshot into ring_out_data[1:0], against its bound.
set snapshot [get_cells -quiet {u_counters.snap_*}]
foreach bit {0 1} {
    set pin [get_pins -quiet "u_ring.ring_out_data\\\[$bit\\\]\$_DFFE_PP_/D"]
    if {![llength $snapshot] || ![llength $pin]} {
        close $channel
        fail "the snapshot registers or ring_out_data\[$bit\] are not in the design"
    }
    lassign [worst [find_timing_paths -from $snapshot -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack]] slack from to
    puts $channel [format "%-28s %9s  %s -> %s" "snapshot to ring_out_data\[$bit\]" $slack $from $to]
}
close $channel
puts "NET SLACKS written to $report"
