source [file join [file dirname [info script]] common.tcl]

open_corners 12_global_route
read_constraints_with_tree

set dir $flow(build)/reports
file mkdir $dir
# The route is bounded by its count of iterations and never by wall time, so
# that a loaded machine gives the same wires. A route that has not closed by
# then stops with its violations, which the finish stage refuses.
detailed_route -output_drc $dir/route_drc.rpt -or_seed $flow(route_seed) -verbose 1 \
    -droute_end_iter $flow(route_iterations)

set channel [open $dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE $violations violations left by the router"

save_stage 13_detail_route
