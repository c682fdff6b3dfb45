source [file join [file dirname [info script]] common.tcl]

open_corners 11_cts_repair
read_constraints_with_tree
foreach {layer adjustment} $flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set dir $flow(build)/reports
file mkdir $dir

# Gcell edges over their adjusted capacity, as the last route marked them.
# The markers of an earlier route are dropped before each full route.
proc overflow_edges {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
proc drop_overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# ROUTE
drop_overflow_markers
global_route -congestion_iterations $flow(congestion_iterations) \
    -congestion_report_file $dir/congestion.rpt -verbose
set first_overflow [overflow_edges]
estimate_parasitics -global_routing
stage_figures 12_global_route_before_repair [list overflow_edges $first_overflow]

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
set buffers [get_lib_cells */BUFx*_ASAP7_75t_*]
set_dont_use $buffers
unset_dont_use [get_lib_cells $flow(hold_cells)]
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $buffers
set_dont_use $flow(dont_use)
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $dir/check_placement_global_route.rpt

# ROUTE AGAIN
# A full route after the repairs gives the detailed router its guides and
# the overflow that it would meet. Any overflow ends the run here.
drop_overflow_markers
global_route -congestion_iterations $flow(congestion_iterations) \
    -congestion_report_file $dir/congestion_final.rpt -verbose
set overflow [overflow_edges]
if {$overflow} {
    fail "$overflow gcell edges over capacity after the repairs, see $dir/congestion_final.rpt"
}

# ASAP7 has no antenna rules, so a violation here means a rule came from
# somewhere unexpected, and there is no diode cell to mend it with.
set antennas [check_antennas -report_file $dir/antennas_global_route.rpt]
if {$antennas} {
    fail "$antennas antenna violations on the global routes"
}

estimate_parasitics -global_routing
stage_figures 12_global_route [list overflow_edges_first_route $first_overflow overflow_edges $overflow antenna_violations $antennas]
save_stage 12_global_route
