source [file join [file dirname [info script]] common.tcl]

open_corners eco_2_route
read_constraints_with_tree
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

# FILL
filler_placement $flow(fill_cells)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# Every row must be full from end to end once the fillers stand.
set used [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {x y} [$inst getLocation] {}
    dict incr used $y [[$inst getMaster] getWidth]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    dict set used $y [expr {$filled - ([$box xMax] - [$box xMin])}]
}
set gaps [llength [lmap rest [dict values $used] { expr {$rest < 0 ? 1 : [continue]} }]]
if {$gaps} {
    fail "$gaps rows have sites without a cell"
}
puts "FINISH every row is filled"

# CHECKS
check_placement -verbose -report_file_name $dir/check_placement_final.rpt
check_macros
set antennas [check_antennas -report_file $dir/antennas_final.rpt]
if {$antennas} {
    fail "$antennas antenna violations"
}
detailed_route -check_only -output_drc $dir/final_drc.rpt
set channel [open $dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "FINISH $violations router violations"
if {$violations} {
    fail "$violations router violations, see $dir/final_drc.rpt"
}

# OUTPUTS
# The DEF and the database are written before extraction, which drops the
# router's patches.
write_def $flow(build)/final.def
write_verilog -remove_cells [concat $flow(fill_cells) $flow(tap_cell)] $flow(build)/final.v
save_stage 14_finish
file copy -force [stage_db 14_finish] $flow(build)/final.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing
stage_figures 14_finish [list router_violations $violations antenna_violations $antennas]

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
