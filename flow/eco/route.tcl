source [file join [file dirname [info script]] common.tcl]

open_corners eco_1_patch
read_constraints_with_tree
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

# ROUTE
# The router keeps the sound wires and routes the nets that lost theirs. On a
# routed block it can stop on a pin that has no access left (DRT-1231) on a
# net that the edit did not touch. Such a net loses its wires too, and the
# route runs again.
set cleared {}
for {set attempt 1} {1} {incr attempt} {
    set status [catch {
        detailed_route -output_drc $dir/route_drc.rpt -or_seed $flow(route_seed) -verbose 1 \
            -droute_end_iter $flow(route_iterations)
    } message]
    if {!$status} break
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        fail "detailed route: $message"
    }
    # The message names the net, or the pin on it.
    set nets {}
    foreach word [split $message " \t\n'\"(),:"] {
        if {$word eq ""} continue
        set net [$block findNet $word]
        set inst [$block findInst [file dirname $word]]
        if {$net eq "NULL" && $inst ne "NULL" && [$inst findITerm [file tail $word]] ne "NULL"} {
            set net [[$inst findITerm [file tail $word]] getNet]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        fail "detailed route stopped with DRT-1231 on no net that can be named: $message"
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend cleared [$net getName]
        puts "ECO DRT-1231 on [$net getName]: its wires are removed"
    }
}

set channel [open $dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE $violations violations left by the router"
set channel [open $dir/eco_route.txt w]
puts $channel "router_violations $violations"
puts $channel "untouched_nets_cleared [llength $cleared]"
foreach name $cleared {
    puts $channel "cleared $name"
}
close $channel

# ASAP7 has no antenna rules and no diode cell, as in the release flow.
set antennas [check_antennas -report_file $dir/antennas_eco.rpt]
if {$antennas} {
    fail "$antennas antenna violations after the ECO route"
}

save_stage 13_detail_route
