source [file join [file dirname [info script]] common.tcl]

# The finish stage of the release has filled, checked and written the ECO's
# layout. This stage adds the files of the release that the own checks read
# and reports the ECO against the release on extracted wires.
open_corners 14_finish
read_constraints_with_tree
set block [ord::get_db_block]
set dir $flow(build)/reports
extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing

# FILES OF THE RELEASE
# The targets check reads the scan-swapped database and the pin order from
# the same folder.
file copy -force $eco(base)/pin_order.csv $flow(build)/pin_order.csv
file delete $flow(build)/6_scan_swap.odb
file link -symbolic $flow(build)/6_scan_swap.odb [file normalize $eco(base)/6_scan_swap.odb]

# CELLS AGAINST THE RELEASE
set release [dict create]
set channel [open $dir/eco_release_cells.txt]
while {[gets $channel line] >= 0} {
    dict set release [lindex $line 0] [lrange $line 1 end]
}
close $channel
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set present $name 1
    if {![dict exists $release $name]} {
        lappend added "$name $master"
        continue
    }
    lassign [dict get $release $name] old_master location orient
    if {$old_master ne $master} {
        lappend resized "$name $old_master -> $master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved "$name from $location to [$inst getLocation]"
    }
}
set removed [lmap name [dict keys $release] { expr {[dict exists $present $name] ? [continue] : $name} }]

# WIRES AGAINST THE RELEASE
# Besides the nets that the ECO stripped, the router may move wires of others
# to make way.
set wires [dict create]
set channel [open $dir/eco_release_wires.txt]
while {[gets $channel line] >= 0} {
    dict set wires [lindex $line 0] [lrange $line 1 end]
}
close $channel
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires $name] || [dict get $wires $name] ne $signature} {
        lappend rerouted $name
    }
}

set channel [open $dir/eco_endpoints.txt]
set ends [timing_terms [split [string trim [read $channel]] \n]]
close $channel
set slack_final [corner_slacks]
set slack_final_ends [corner_slacks $ends]

# REPORT
set channel [open $dir/eco_patch.txt]
set patch [read $channel]
close $channel
set channel [open $dir/eco_route.txt]
set route [read $channel]
close $channel
set channel [open $dir/eco.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "cells_removed [llength $removed]"
puts $channel "cells_resized [llength $resized]"
puts $channel "cells_moved [llength $moved]"
puts $channel "nets_rerouted [llength $rerouted]"
puts -nonewline $channel $route
puts $channel [format "%-34s %9s %9s %9s %9s" "final slack (ps), extracted" setup_ss setup_ff hold_ss hold_ff]
puts $channel [slack_line "whole block" $slack_final]
puts $channel [slack_line "ECO endpoints" $slack_final_ends]
puts $channel ""
puts $channel "# FINAL CELLS MOVED AGAINST THE RELEASE"
puts $channel [join $moved \n]
puts $channel ""
puts $channel "# FINAL NETS REROUTED OR NEW"
puts $channel [join $rerouted \n]
puts $channel ""
puts $channel "# PATCH STAGE"
puts -nonewline $channel $patch
close $channel
puts "ECO final: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted"
puts "ECO final slack $slack_final, at the endpoints $slack_final_ends"
if {[llength $moved]} {
    puts "WARNING: [llength $moved] cells of the release moved, see $dir/eco.txt"
}
