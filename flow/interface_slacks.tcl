source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]

# Three sessions run side by side, so each takes half of the flow's threads.
set_thread_count [expr {$flow(threads) / 2}]

# This runs in openroad on the final DEF, whose timer sign-off uses, so that
# the port budgets take the same reference registers. One corner a session,
# as for the views.
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set spef $::env(SLACK_SPEF)
set dir $flow(build)/reports
file mkdir $dir
set report $dir/interface_slacks_${mode}_${corner}.txt
file delete $report

open_corner_design $corner $spef $mode

# INTERFACES
# Inputs are timed from their ports and outputs to theirs, so that a register
# path into the same end cannot hide a port path.
set interfaces {
    ingress   from {ing_valid ing_first ing_data[*]}
    egr_ready from {egr_ready}
    egress    to   {egr_valid egr_data[*] egr_side[*]}
    ring_in   from {ring_in_* ring_node_id[*]}
    ring_out  to   {ring_out_*}
}
if {$mode eq "shift"} {
    lappend interfaces scan_in from {scan_in[*]} scan_out to {scan_out[*]}
}

set channel [open $report w]
puts $channel "# $mode $corner, parasitics $spef"
puts $channel [format "%-10s %-4s %10s %10s  %s" interface side setup_ps hold_ps "worst setup path; worst hold path"]
foreach {name side ports} $interfaces {
    set row [list $name $side]
    set paths {}
    foreach delay {max min} {
        set ends [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            close $channel
            file delete $report
            fail "$mode $corner: no $delay path $side the $name ports"
        }
        set end [lindex $ends 0]
        lappend row [expr {[$end slack] * 1e12}]
        lappend paths "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
    puts $channel [format "%-10s %-4s %10.1f %10.1f  %s" {*}$row [join $paths "; "]]
}
close $channel
puts "SLACKS $mode $corner written to $report"
