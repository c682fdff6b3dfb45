source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_swap
read_constraints $flow(sdc)
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(clock_min_layer)-$flow(max_layer)
check_constrained $flow(build)/reports/check_setup_global_place.txt

# Release 4.0's netlist left one M2 edge of the dictionary over capacity
# after the repairs, so its placement also spreads cells by routing demand.
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
    set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $flow(place_density) -random_seed 1

save_stage 7_global_place
