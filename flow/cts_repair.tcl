source [file join [file dirname [info script]] common.tcl]

open_corners 10_cts
read_constraints_with_tree
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $flow(setup_margin)

# HOLD
# Hold is mended with the named delay cells alone. They are freed for this
# step and every other buffer is barred meanwhile, so that the hold buffers
# can be counted by their cells.
set buffers [get_lib_cells */BUFx*_ASAP7_75t_*]
set_dont_use $buffers
unset_dont_use [get_lib_cells $flow(hold_cells)]
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $buffers
set_dont_use $flow(dont_use)

detailed_placement
check_placement -verbose -report_file_name $flow(build)/reports/check_placement_cts_repair.rpt
estimate_parasitics -placement
stage_figures 11_cts_repair
save_stage 11_cts_repair
