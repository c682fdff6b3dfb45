# The same fault in the placed design: check_floorplan must find chain 5 short.
set case_stage 14_finish
source [file join [file dirname [info script]] chain_si_swapped.tcl]
