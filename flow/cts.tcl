source [file join [file dirname [info script]] common.tcl]

open_corners 9_detail_place
read_constraints $flow(sdc)
set_routing_layers -signal $flow(min_layer)-$flow(max_layer) -clock $flow(clock_min_layer)-$flow(max_layer)
# The platform prices clock wires at 51 ohm/um, but the trees run on M5 at 19.
set_wire_rc -clock -layer $flow(clock_wire_layer)
estimate_parasitics -placement

lassign $flow(corners) slow fast
set block [ord::get_db_block]

# The last buffer of a balancing chain takes in turn each size of the trim
# list, and keeps the one that brings the measure nearest to its target.
proc trim {inst measure target} {
    set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    set best ""
    set least 1e9
    foreach name $::flow(balance_trims) {
        $odb_inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set error [expr {abs([uplevel 1 $measure] - $target)}]
        if {$error < $least} {
            set least $error
            set best $name
        }
    }
    $odb_inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    return $best
}

# TREES
# sclk is left out here. Its legs to the root muxes are built by hand once the
# three trees share one insertion delay, so that they stay balanced in shift.
set_cts_config -skip_nets [get_nets sclk]
set spacing {}
if {$flow(tree_buffer_distance) > 0} {
    set spacing [list -distance_between_buffers $flow(tree_buffer_distance)]
}
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root_buffer) \
    -max_skew $flow(tree_max_skew) -no_inverters {*}$spacing
read_constraints_with_tree
estimate_parasitics -placement

# COMMON INSERTION
# A shorter tree gets buffers at the output of its root mux until its mean
# insertion is within the tolerance of the longest tree's.
set insertion [dict create]
foreach clock $flow(functional_clocks) {
    dict set insertion $clock [dict get [clock_figures $clock $slow] mean]
}
set target [tcl::mathfunc::max {*}[dict values $insertion]]
puts "CTS mean insertion before balancing: $insertion, target [format %.1f $target] ps"

set held {}
foreach {clock root} $flow(clock_roots) {
    set mux [$block findInst $root]
    foreach {x y} [$mux getLocation] {}
    set added 0
    set step 0.0
    while {$target - [dict get $insertion $clock] > max($flow(balance_tolerance), $step / 2)} {
        if {$added == $flow(max_pad_buffers)} {
            fail "$clock is still [format %.1f [expr {$target - [dict get $insertion $clock]}]] ps short after $added buffers"
        }
        set output [[$mux findITerm Y] getNet]
        lappend held [insert_buffer -net [$output getName] -buffer_cell $flow(clock_pad_buffer) \
            -buffer_name ${clock}_balance -net_name ${clock}_balance -location [list [microns $x] [microns $y]]]
        incr added
        estimate_parasitics -placement
        set before [dict get $insertion $clock]
        dict set insertion $clock [dict get [clock_figures $clock $slow] mean]
        set step [expr {[dict get $insertion $clock] - $before}]
    }
    if {$added} {
        set size [trim [lindex $held end] {dict get [clock_figures $clock $slow] mean} $target]
        dict set insertion $clock [dict get [clock_figures $clock $slow] mean]
        puts "CTS $clock: last balance buffer is $size"
    }
    puts "CTS $clock: $added balance buffers, mean insertion [format %.1f [dict get $insertion $clock]] ps"
}

# SCAN CLOCK LEGS
# sclk reaches the root muxes through one buffer at its port and one beside
# each mux. An early leg then gets more buffers ahead of its mux until the
# three legs arrive within the tolerance.
set port [[$block findBTerm sclk] getBBox]
set port_x [microns [expr {([$port xMin] + [$port xMax]) / 2}]]
set port_y [microns [expr {min([$port yMin], [[$block getCoreArea] yMax])}]]
lappend held [insert_buffer -net sclk -buffer_cell $flow(scan_clock_buffer) \
    -buffer_name sclk_root -net_name sclk_root -location [list $port_x $port_y]]
foreach {clock root} $flow(clock_roots) {
    foreach {x y} [[$block findInst $root] getLocation] {}
    lappend held [insert_buffer -load_pins [get_pins $root/B1] -buffer_cell $flow(scan_leg_buffer) \
        -buffer_name ${clock}_scan_leg -net_name ${clock}_scan_leg -location [list [microns $x] [microns $y]]]
}
estimate_parasitics -placement

# Arrival of sclk at each root mux at the slow corner.
proc leg_arrivals {} {
    set legs [dict create]
    foreach {clock root} $::flow(clock_roots) {
        dict set legs $clock [clock_arrival [get_pins $root/B1] sclk [lindex $::flow(corners) 0]]
    }
    return $legs
}
set legs [leg_arrivals]
puts "CTS sclk legs before balancing: $legs"
foreach {clock root} $flow(clock_roots) {
    foreach {x y} [[$block findInst $root] getLocation] {}
    set added 0
    set step 0.0
    while {[tcl::mathfunc::max {*}[dict values $legs]] - [dict get $legs $clock] > max($flow(balance_tolerance), $step / 2)} {
        if {$added == $flow(max_pad_buffers)} {
            fail "the sclk leg of $clock is still short after $added buffers: $legs"
        }
        lappend held [insert_buffer -load_pins [get_pins $root/B1] -buffer_cell $flow(scan_leg_buffer) \
            -buffer_name ${clock}_scan_leg -net_name ${clock}_scan_leg -location [list [microns $x] [microns $y]]]
        incr added
        estimate_parasitics -placement
        set before [dict get $legs $clock]
        set legs [leg_arrivals]
        set step [expr {[dict get $legs $clock] - $before}]
        puts "CTS sclk leg of $clock: [format %+.1f $step] ps by buffer $added, legs $legs"
    }
    if {$added} {
        set others [dict values [dict remove $legs $clock]]
        set size [trim [lindex $held end] {clock_arrival [get_pins $root/B1] sclk $slow} [tcl::mathfunc::max {*}$others]]
        set legs [leg_arrivals]
        puts "CTS sclk leg of $clock: last buffer is $size, legs $legs"
    }
}
puts "CTS sclk legs after balancing: $legs"

# Repairs must not size or remove the balancing buffers.
foreach inst $held {
    set_dont_touch $inst
}

read_constraints_with_tree
estimate_parasitics -placement

# MACRO CLOCK PINS
# A tree builder that puts the macros on a tree of their own clocks them well
# ahead of the registers. Each macro clock pin must lie within the skew limit
# of its domain's mean insertion.
set faults 0
foreach macro [macro_insts] {
    foreach iterm [$macro getITerms] {
        set pin [get_pins -quiet [$macro getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin] || ![get_property $pin is_clock]} continue
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set clock [lindex [lmap clock $clocks { expr {$clock in $flow(functional_clocks) ? $clock : [continue]} }] 0]
        set offset [expr {[clock_arrival $pin $clock $slow] - [dict get $insertion $clock]}]
        puts "CTS [get_full_name $pin] on $clock: [format %+.1f $offset] ps from the mean"
        if {abs($offset) > $flow(skew_limit)} {
            incr faults
        }
    }
}
if {$faults} {
    fail "$faults macro clock pins lie beyond $flow(skew_limit) ps of their tree's mean"
}

detailed_placement
check_placement -verbose -report_file_name $flow(build)/reports/check_placement_cts.rpt
estimate_parasitics -placement
report_cts -out_file $flow(build)/reports/cts.txt
stage_figures 10_cts
save_stage 10_cts
