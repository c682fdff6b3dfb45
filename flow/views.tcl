source [file join [file dirname [info script]] common.tcl]

# One corner and one mode a session, because with several corners loaded the
# fast view would take the slow corner's clock-to-output and hide hold misses
# at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set dir $flow(build)/views
file mkdir $dir

set libs [dict get {ss flow(libs) ff flow(hold_libs)} $corner]
foreach lib [set $libs] {
    read_liberty $lib
}
read_db [stage_db 14_finish]

# CONSTRAINTS
# A driver in the view would count twice at the top.
set ::clock_tree_built 1
read_constraints [sdc_without_drivers $mode $dir/${mode}_${corner}_no_driver.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $flow(extraction_rules)
set spef $dir/${mode}_${corner}.spef
write_spef $spef
read_spef $spef
if {$corner eq "ss" && $mode eq "func"} {
    file rename -force $spef $dir/ftc.spef
} else {
    file delete $spef
}

# VIEWS
# The layout tool's timer times the inputs of a gate that carry one signal as
# switching together, and sign-off's timer does not. Models written so would
# read up to 10 ps slower on the ring inputs, so that timing is turned off.
source tools/views_timing.tcl
write_timing_model -library_name ftc_${mode}_${corner} -cell_name ftc $dir/ftc_${mode}_${corner}.lib
if {$corner eq "ss"} {
    write_sdc -digits 3 $dir/ftc_${mode}.sdc
}
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $dir/ftc.lef
}
puts "VIEWS $mode $corner written to $dir"
