source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set layer [[[ord::get_db] getTech] findLayer $flow(pin_layer)]
set grid [$block findTrackGrid $layer]
set tracks [lmap x [$grid getGridX] { microns $x }]
set spacing [expr {$flow(pin_tracks) * [microns [$layer getPitch]]}]

# Tracks under the vertical straps of the grid are left free, so that no pin
# wire has to leave its track where it enters the core.
proc strap_track {x} {
    global flow core
    set start [expr {[microns [$core xMin]] + $flow(m5_offset)}]
    set span [expr {2 * $flow(m5_width) + $flow(m5_spacing)}]
    set phase [expr {fmod($x - $start + 0.1, $flow(m5_pitch))}]
    if {$phase < 0} { set phase [expr {$phase + $flow(m5_pitch)}] }
    return [expr {$phase < $span + 0.2}]
}
set free_tracks [lmap x $tracks { expr {[strap_track $x] || $x < 0.3 || $x > $die_width - 0.3 ? [continue] : $x} }]

# Pins in order with a wanted x each take the first free track at or after
# that x and at least the pin spacing after the pin before.
proc assign_tracks {wanted} {
    global free_tracks spacing
    set placed {}
    set last -1e9
    set index 0
    foreach {pin x} $wanted {
        set least [expr {max($x, $last + $spacing)}]
        while {$index < [llength $free_tracks] && [lindex $free_tracks $index] < $least - 1e-6} {
            incr index
        }
        if {$index >= [llength $free_tracks]} {
            fail "no free track left for $pin"
        }
        set last [lindex $free_tracks $index]
        lappend placed $pin $last
    }
    return $placed
}

proc spread {pins from to} {
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set wanted {}
    set index 0
    foreach pin $pins {
        lappend wanted $pin [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
    return $wanted
}

proc byte_pins {bus first last} {
    set pins {}
    for {set bit [expr {8 * $first}]} {$bit < 8 * ($last + 1)} {incr bit} {
        lappend pins "$bus\[$bit\]"
    }
    return $pins
}

proc bits {bus width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$bus\[$bit\]"
    }
    return $pins
}

# SOUTH EDGE
set row [macro_row]
set x0 [microns [$core xMin]]
set south [list fclk 0.4 ing_valid 0.9 ing_first 1.4]
set k 0
foreach place [dict get $row places] {
    lappend south {*}[spread [byte_pins ing_data [expr {8 * $k}] [expr {8 * $k + 7}]] [dict get $place pins_from] [dict get $place pins_to]]
    incr k
}
set egress_from [expr {[dict get $row x_end] + 2.0}]
set egress_to [expr {$die_width - 0.4}]
lappend south cclk [expr {[dict get $row x_end] + 0.8}]
set egress_pins [list egr_valid egr_ready {*}[bits egr_side 32] {*}[bits egr_data 512]]
lappend south {*}[spread $egress_pins $egress_from $egress_to]

# NORTH EDGE
# Chain i is stitched in the i-th column from the west, so its scan pins sit
# above that column. The ring node sits in the middle of the north edge. The
# offsets were drawn for release 1.0's core and scale with the core's width,
# so that a wider outline keeps the order of the pins.
set core_width [expr {[microns [$core xMax]] - $x0}]
set scale [expr {$core_width / $flow(pin_reference_width)}]
set north {}
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set centre [expr {$x0 + ($chain + 0.5) * $core_width / $flow(chains)}]
    lappend north "scan_in\[$chain\]" [expr {$centre - 0.6 * $scale}] "scan_out\[$chain\]" [expr {$centre + 0.6 * $scale}]
}
set middle [expr {$die_width / 2.0}]
lappend north fclk_rst_n [expr {$x0 + 2.0 * $scale}]
lappend north sclk [expr {$middle - 16.0 * $scale}] scan_mode [expr {$middle - 15.0 * $scale}] scan_en [expr {$middle - 14.0 * $scale}]
lappend north cclk_rst_n [expr {$middle - 13.0 * $scale}]
set ring_pins [list rclk rclk_rst_n {*}[bits ring_node_id 4] \
    ring_in_valid ring_in_write ring_in_done {*}[bits ring_in_addr 16] {*}[bits ring_in_data 32] \
    ring_out_valid ring_out_write ring_out_done {*}[bits ring_out_addr 16] {*}[bits ring_out_data 32]]
lappend north {*}[spread $ring_pins [expr {$middle - 12.0 * $scale}] [expr {$middle + 12.0 * $scale}]]

proc by_wanted_x {wanted} {
    set pairs {}
    foreach {pin x} $wanted {
        lappend pairs [list $pin $x]
    }
    return [concat {*}[lsort -real -index 1 $pairs]]
}

set placed_south [assign_tracks $south]
set placed_north [assign_tracks [by_wanted_x $north]]

# PLACE
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set order_file [open $flow(build)/pin_order.csv w]
puts $order_file "pin,edge,order,layer,x_um,y_um"
set half [expr {$flow(pin_depth) / 2.0}]
set placed_names {}
foreach {edge placed y} [list south $placed_south $half north $placed_north [expr {$die_height - $half}]] {
    set order 0
    foreach {pin x} $placed {
        if {$pin ni $ports} {
            fail "pin list names $pin, which the netlist lacks"
        }
        place_pin -pin_name $pin -layer $flow(pin_layer) -location [list $x $y] \
            -pin_size [list $flow(pin_width) $flow(pin_depth)]
        puts $order_file "$pin,$edge,$order,$flow(pin_layer),[format %.3f $x],[format %.3f $y]"
        lappend placed_names $pin
        incr order
    }
}
close $order_file

set missing [lmap port $ports { expr {$port in $placed_names ? [continue] : $port} }]
if {[llength $missing]} {
    fail "ports without a place: [lrange $missing 0 20]"
}
puts "PINS [llength $placed_south] south, [llength $placed_north] north, written to $flow(build)/pin_order.csv"

save_stage 2_pins
