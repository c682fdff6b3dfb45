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
proc route_detail {} {
    set block [ord::get_db_block]
    set dir $::flow(build)/reports
    for {set attempt 1} {1} {incr attempt} {
        set status [catch {
            detailed_route -output_drc $dir/route_drc.rpt -or_seed $::flow(route_seed) -verbose 1 \
                -droute_end_iter $::flow(route_iterations)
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
            lappend ::cleared [$net getName]
            puts "ECO DRT-1231 on [$net getName]: its wires are removed"
        }
    }
}

set cleared {}
route_detail

# REPAIR ON EXTRACTED WIRES
# Placement estimates read the block's own paths far slower than their
# wires, so the patch stage's repair aims at paths of the release that it
# may not touch and leaves the new logic as it came. With the setting on,
# the cells that the ECO added are repaired once more on extracted wires,
# every cell of the release held, and the nets that this changes are routed
# again.
set second_repair {}
if {$eco(routed_repair)} {
    set release [dict create]
    foreach line [split [string trim [read [set channel [open $dir/eco_release_cells.txt]]]] \n] {
        dict set release [lindex $line 0] 1
    }
    close $channel
    set ends [timing_terms [split [string trim [read [set channel [open $dir/eco_endpoints.txt]]]] \n]]
    close $channel
    extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing
    set slack_before [corner_slacks $ends]
    set before [layout_state]
    set held_cells {}
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]] || [is_physical_only [[$inst getMaster] getName]] ||
            [[$inst getMaster] isSequential]} {
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held_cells $inst
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set free_nets [$net getName] 1
            }
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $flow(setup_margin) -skip_pin_swap -skip_gate_cloning
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set changes [layout_changes $before [layout_state]]
    foreach name [dict get $changes added] {
        if {[string match $eco(prefix)* $name]} continue
        set unique $eco(prefix)$name
        while {[$block findInst $unique] ne "NULL"} {
            append unique _
        }
        [$block findInst $name] rename $unique
    }
    set changes [layout_changes $before [layout_state]]
    set movable [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized]] {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changes [layout_changes $before [layout_state]]
    foreach name [dict get $changes moved] {
        if {[dict exists $movable $name]} continue
        fail "the repair on extracted wires moved $name, which it may not"
    }
    foreach name [dict get $changes nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detail
    extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing
    set slack_after [corner_slacks $ends]
    set second_repair [list [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes nets]] $slack_before $slack_after]
    puts "ECO repair on extracted wires: [lrange $second_repair 0 2] cells added, resized and nets routed again; endpoints $slack_before before, $slack_after after"
}

set channel [open $dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE $violations violations left by the router"
set channel [open $dir/eco_route.txt w]
puts $channel "router_violations $violations"
puts $channel "untouched_nets_cleared [llength $cleared]"
if {[llength $second_repair]} {
    lassign $second_repair added resized nets slack_before slack_after
    puts $channel "repair_on_extracted_wires added $added resized $resized nets $nets"
    puts $channel [slack_line "endpoints before that repair" $slack_before]
    puts $channel [slack_line "endpoints after that repair" $slack_after]
}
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
