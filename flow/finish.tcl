source [file join [file dirname [info script]] common.tcl]

open_corners 13_detail_route
read_constraints_with_tree
set dir $flow(build)/reports
file mkdir $dir

# FILL
filler_placement $flow(fill_cells)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# Every row must be full from end to end once the fillers stand.
set block [ord::get_db_block]
set used [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {x y} [$inst getLocation] {}
    dict incr used $y [[$inst getMaster] getWidth]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    dict set used $y [expr {$filled - $width}]
}
dict for {y rest} $used {
    if {$rest < 0} {
        incr gaps
    }
}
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
