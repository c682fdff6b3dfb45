source [file join [file dirname [info script]] common.tcl]

open_corners 12_global_route
read_constraints_with_tree

set dir $flow(build)/reports
file mkdir $dir
# A route that has not closed within the time limit stops with its
# violations, which the finish stage then refuses.
detailed_route -output_drc $dir/route_drc.rpt -or_seed $flow(route_seed) -verbose 1 \
    -droute_time_limit $flow(route_time_limit)

set channel [open $dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE $violations violations left by the router"

save_stage 13_detail_route
