source flow/settings.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow(build)/placed.def"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$flow(build)/chains.txt"}]
foreach file [list $def $chains_file] {
    if {![file exists $file]} {
        puts "ERROR: $file is missing"
        exit 1
    }
}

read_lef $flow(tech_lef)
foreach lef $flow(cell_lefs) {
    read_lef $lef
}
read_lef $flow(macro_lef)
read_def $def
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc um {dbu} {
    return [expr {double($dbu) / $::unit}]
}

# UTILIZATION
# Cells and macros over the core, without taps. Placement adds buffers, so the
# figure may lie above the floorplan's target by the growth allowed here.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getName] ne $flow(tap_cell)} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.4f (target %.2f, cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $flow(utilization) $cell_area $macro_area $core_area]
if {$flow(utilization) != 0.53} {
    fault "the flow's utilization target is $flow(utilization), not 0.53"
}
if {$utilization < $flow(utilization) - 0.005 || $utilization > $flow(utilization) + 0.05} {
    fault [format "utilization %.4f is not within 53%% to 58%%" $utilization]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.001} {
    fault [format "the outline is %.3f:1, not 2:1 with the south edge long" $ratio]
}

# KEEP-OUTS
set halo [expr {round($flow(macro_halo) * $unit)}]
foreach macro $macros {
    set box [$macro getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        fault "[$macro getName] has no halo of $flow(macro_halo) um"
        continue
    }
    set outer [$macro getBBox]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq [$macro getMaster] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$outer xMin] - $halo && [$cell xMin] < [$outer xMax] + $halo &&
            [$cell yMax] > [$outer yMin] - $halo && [$cell yMin] < [$outer yMax] + $halo} {
            fault "[$inst getName] lies in the keep-out of [$macro getName]"
            break
        }
    }
}

# MACROS
# From west to east the macros alternate MY and R0, so each pair's pin edges
# face one channel, and macro k holds ingress bytes 8k to 8k+7.
set by_x [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] xMin] $macro }]]
set index 0
foreach entry $by_x {
    set macro [lindex $entry 1]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[$macro getOrient] ne $wanted} {
        fault "[$macro getName] is [$macro getOrient], not $wanted"
    }
    if {![string match *u_ram$index.* [$macro getName]]} {
        fault "[$macro getName] stands in place $index from the west"
    }
    incr index
}
for {set pair 0} {$pair + 1 < [llength $by_x]} {incr pair 2} {
    set left [[lindex $by_x $pair 1] getBBox]
    set right [[lindex $by_x $pair+1 1] getBBox]
    if {[$right xMin] - [$left xMax] < round($flow(channel_min) * $unit)} {
        fault "the channel of pair [expr {$pair / 2}] is narrower than $flow(channel_min) um"
    }
}

# PINS
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fault "no port $name"
        return {0 0}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc edge_of {name} {
    lassign [pin_place $name] x y
    if {$y <= [$::die yMin] + $::unit} { return south }
    if {$y >= [$::die yMax] - $::unit} { return north }
    return side
}
proc bits {bus width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}
set ingress [list ing_valid ing_first {*}[bits ing_data 512]]
set egress [list egr_valid egr_ready {*}[bits egr_side 32] {*}[bits egr_data 512]]
set south [list fclk cclk {*}$ingress {*}$egress]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $name]
    set wanted [expr {$name in $south ? "south" : "north"}]
    if {$edge ne $wanted} {
        fault "$name is on the $edge edge, not the $wanted"
    }
}
proc x_of {name} { lindex [pin_place $name] 0 }
proc in_order {names what} {
    set last -1
    foreach name $names {
        set x [x_of $name]
        if {$x <= $last} {
            fault "$name is out of the west-to-east order of $what"
            return
        }
        set last $x
    }
}
in_order [list fclk {*}$ingress cclk {*}$egress] "the south edge"
set ingress_east [tcl::mathfunc::max {*}[lmap name $ingress { x_of $name }]]
set egress_west [tcl::mathfunc::min {*}[lmap name $egress { x_of $name }]]
if {$ingress_east >= $egress_west} {
    fault "ingress and egress pins overlap on the south edge"
}
foreach entry $by_x {
    set macro [lindex $entry 1]
    if {![regexp {u_ram([0-9]+)} [$macro getName] -> k]} continue
    set xs [lmap name [lrange [bits ing_data 512] [expr {64 * $k}] [expr {64 * $k + 63}]] { x_of $name }]
    set mean [expr {[tcl::mathop::+ {*}$xs] / 64.0}]
    set box [$macro getBBox]
    set reach [expr {round($flow(channel_min) * $unit)}]
    if {$mean < [$box xMin] - $reach || $mean > [$box xMax] + $reach} {
        fault "ingress bytes [expr {8 * $k}] to [expr {8 * $k + 7}] do not lie under [$macro getName]"
    }
}

# CHAINS
set lengths [dict create]
set channel [open $chains_file]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position cell
    if {[string match SDFH* $cell]} {
        dict incr lengths $chain
    }
}
close $channel
set counts [dict values $lengths]
if {[dict size $lengths] != $flow(chains)} {
    fault "[dict size $lengths] chains, not $flow(chains)"
} elseif {[tcl::mathfunc::max {*}$counts] > (1.0 + $flow(chain_balance)) * [tcl::mathfunc::min {*}$counts]} {
    fault "chain lengths $counts differ by more than [expr {round(100 * $flow(chain_balance))}]%"
}
# Each chain in the layout runs from scan_in[i] to scan_out[i] through its flops.
source [file join [file dirname [info script]] scan_chain.tcl]
set scan_flops 0
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    lassign [trace_chain $block $chain] members problem
    if {$problem ne ""} {
        fault $problem
    }
    set flops [chain_flops $members]
    if {$flops != [dict get $lengths $chain]} {
        fault "chain $chain has $flops flops in the layout and [dict get $lengths $chain] in $chains_file"
    }
    incr scan_flops $flops
}
puts "chains: [dict size $lengths], $scan_flops flops, lengths [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $flow(max_layer)] getRoutingLevel]
if {$flow(max_layer) ne "M7" || [[$tech findLayer $flow(min_layer)] getRoutingLevel] < 1} {
    fault "the flow routes on $flow(min_layer) to $flow(max_layer), not within M1 to M7"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                fault "[$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                fault "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: passed"
