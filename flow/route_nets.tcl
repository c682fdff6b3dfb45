source [file join [file dirname [info script]] common.tcl]

# The router moves wires near the nets that it routes, clock trunks
# included, even on a routed database. This scratch session therefore holds
# every other net as special wiring, shape for shape, so that only the
# chosen nets can be routed. It reads a DEF, and the finish stage splices
# their wiring into that DEF. The spare and metal stages set the nets, the
# layers and the files.
set name $::env(ROUTE_NAME)
set patterns [expr {[info exists ::env(ROUTE_NETS)] ? $::env(ROUTE_NETS) : ""}]
set listed {}
if {[info exists ::env(ROUTE_NET_LIST)]} {
    set channel [open $::env(ROUTE_NET_LIST)]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
}
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set_thread_count $::env(ROUTE_THREADS)

read_lefs
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

proc chosen {net_name} {
    if {$net_name in $::listed} {
        return 1
    }
    foreach pattern $::patterns {
        if {[string match $pattern $net_name]} {
            return 1
        }
    }
    return 0
}

# HELD NETS
set held 0
set nets {}
foreach net [$block getNets] {
    if {[chosen [$net getName]]} {
        lappend nets $net
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        foreach_wire_shape shape via $wire {
            if {$via ne "NULL"} {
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
if {![llength $nets]} {
    fail "no nets to route"
}
if {[llength $listed] && [llength $nets] < [llength $listed]} {
    fail "[llength $listed] nets are listed, and only [llength $nets] are in the DEF"
}
puts "ROUTE $held nets held, [llength $nets] nets to route on $bottom_layer to $top_layer"

# ROUTE
# Pins are reached on M1.
set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file $dir/${name}_guides.txt -verbose
detailed_route -output_drc $dir/${name}_route_drc.rpt -or_seed $flow(route_seed) -verbose 1 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $flow(route_iterations)

set channel [open $dir/${name}_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ROUTE $violations router violations on the routed nets"
if {$violations} {
    fail "$violations router violations in the routes, see $dir/${name}_route_drc.rpt"
}

# No routed net may reach above the top layer, or miss its wire.
set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "net [$net getName] has no wire"
    }
    foreach_wire_shape shape via $wire {
        if {$via ne "NULL"} {
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top} {
            fail "net [$net getName] has wire on [$layer getName], above $top_layer"
        }
    }
}
write_def $::env(ROUTE_OUT)
