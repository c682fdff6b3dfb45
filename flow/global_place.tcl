source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_swap
read_constraints $flow(sdc)
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(clock_min_layer)-$flow(max_layer)
check_constrained $flow(build)/reports/check_setup_global_place.txt

global_placement -timing_driven -density $flow(place_density) -random_seed 1

save_stage 7_global_place
