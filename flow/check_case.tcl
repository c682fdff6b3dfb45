source [file join [file dirname [info script]] common.tcl]

# The placed design with one fault put in by a case script, through the
# checks that the flow runs; each case must end the run with an error.
open_stage 9_detail_place
source $::env(CASE)
check_macros
check_supply_pins
set sdc [expr {[info exists ::env(CASE_SDC)] ? $::env(CASE_SDC) : $flow(sdc)}]
read_constraints $sdc
check_constrained $flow(build)/reports/check_setup_case.txt
puts "no check failed"
