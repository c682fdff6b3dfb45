# A func SS model written from the mode SDC without its OCV derates:
# check_views must fail on it.
source flow/common.tcl

foreach lib $flow(libs) {
    read_liberty $lib
}
read_db [stage_db 14_finish]

set dir $flow(build)/views_check
file mkdir $dir
set channel [open constraints/func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set sdc $dir/func_ss_no_derate.sdc
set channel [open $sdc w]
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate) } $line]} continue
    puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $flow(build)/views/ftc.spef

write_timing_model -library_name ftc_func_ss_no_derate -cell_name ftc $dir/ftc_func_ss_no_derate.lib
puts "CASE model without derates written to $dir/ftc_func_ss_no_derate.lib"
