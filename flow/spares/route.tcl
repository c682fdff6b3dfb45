source [file join [file dirname [info script]] common.tcl]

# The router moves wires near the nets that it routes, clock trunks
# included, even on a routed database. This scratch session therefore holds
# every other net as special wiring, shape for shape, so that only the tie
# nets can be routed. The session reads the placed DEF, into which the finish
# stage then splices their wiring.
read_lefs
read_def $flow(build)/spares_placed.def
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

# HELD NETS
set held 0
set tie_nets {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[string match $spares(tie_net_prefix)* [$net getName]]} {
        lappend tie_nets $net
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
if {![llength $tie_nets]} {
    fail "no tie nets to route"
}
puts "SPARES $held nets held, [llength $tie_nets] tie nets to route"

# ROUTE
# Tie nets stay on M2 and M3, with their pins reached on M1.
set_routing_layers -signal M2-M3
global_route -guide_file $dir/spares_guides.txt -verbose
detailed_route -output_drc $dir/spares_route_drc.rpt -or_seed $flow(route_seed) -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer M3 -droute_end_iter $flow(route_iterations)

set channel [open $dir/spares_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "SPARES $violations router violations on the tie nets"
if {$violations} {
    fail "$violations router violations in the tie routes, see $dir/spares_route_drc.rpt"
}
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        fail "tie net [$net getName] has no wire"
    }
}
write_def $flow(build)/spares_tie_routes.def
