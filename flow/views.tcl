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
# The port drivers go, because the top times its own drivers into the pins
# and a driver in the view would count twice.
set channel [open constraints/$mode.sdc]
set lines [split [read $channel] "\n"]
close $channel
set view_sdc $dir/${mode}_${corner}_no_driver.sdc
set channel [open $view_sdc w]
foreach line $lines {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_constraints $view_sdc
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
write_timing_model -library_name ftc_${mode}_${corner} -cell_name ftc $dir/ftc_${mode}_${corner}.lib
if {$corner eq "ss"} {
    write_sdc -digits 3 $dir/ftc_${mode}.sdc
}
if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $dir/ftc.lef
}
puts "VIEWS $mode $corner written to $dir"
