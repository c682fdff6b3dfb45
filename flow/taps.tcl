source [file join [file dirname [info script]] common.tcl]

open_stage 3_macros

set block [ord::get_db_block]
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
    -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# SHORT ROWS
# Row pieces beside the macros can come out of tapcell without a tap. Each
# such piece gets one in its middle, so no cell there is out of reach.
set tap_master [[ord::get_db] findMaster $flow(tap_cell)]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    foreach {x y} [$inst getLocation] {}
    dict lappend taps_by_row $y [expr {$x + [$tap_master getWidth] / 2}]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set inside {}
    if {[dict exists $taps_by_row $y]} {
        foreach x [dict get $taps_by_row $y] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend inside $x }
        }
    }
    if {[llength $inside]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap_master getWidth]) / 2 / $site) * $site}]
    set tap [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    dict lappend taps_by_row $y [expr {$x + [$tap_master getWidth] / 2}]
    incr added
}
puts "TAPS $added short row pieces got a tap of their own"

# REACH
# Each well of a row is shared with the row next to it, so a place is in reach
# when each of its two wells has a tap within the kit's distance, in its own
# row or in the row across that well.
set reach [dbu $flow(tap_reach)]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
proc nearest {taps_by_row y x} {
    set best 1e12
    if {[dict exists $taps_by_row $y]} {
        foreach tap [dict get $taps_by_row $y] { set best [expr {min($best, abs($tap - $x))}] }
    }
    return $best
}
set far 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [dbu 1.0]} {
        set own [nearest $taps_by_row $y $x]
        set below [expr {min($own, [nearest $taps_by_row [expr {$y - $height}] $x])}]
        set above [expr {min($own, [nearest $taps_by_row [expr {$y + $height}] $x])}]
        if {max($below, $above) > $reach} {
            incr far
            break
        }
    }
}
if {$far} {
    fail "$far rows have places beyond [format %.0f $flow(tap_reach)] um of a tap"
}
save_stage 4_taps
