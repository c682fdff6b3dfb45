source [file join [file dirname [info script]] common.tcl]

open_stage 2_pins

set block [ord::get_db_block]
set row [macro_row]
puts "MACROS [dict get $row inputs] switching inputs a macro, [dict get $row buffers] hold buffers a pair"
puts "MACROS channel [format %.3f [dict get $row gap]] um between pin edges, pair pitch [format %.3f [dict get $row pair_pitch]] um"
puts "MACROS ingress band [format %.2f [dict get $row band]] um for [format %.1f [dict get $row ingress_area]] um2 of ingress cells, row at y [format %.3f [dict get $row y]] um"

set halo [dbu $flow(macro_halo)]
foreach place [dict get $row places] {
    set inst [dict get $place inst]
    place_macro -macro_name [$inst getName] -location [list [dict get $place x] [dict get $place y]] \
        -orientation [dict get $place orient] -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo
    puts "MACROS [$inst getName] [dict get $place orient] at [format %.3f [dict get $place x]] [format %.3f [dict get $place y]]"
}

# TRACKS
# Every macro pin must sit on an M4 track, so that the router reaches it without a jog.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set off_track 0
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre ni $m4_tracks} {
            incr off_track
        }
    }
}
if {$off_track} {
    fail "$off_track macro pins lie off the M4 tracks"
}

check_macros
save_stage 3_macros
