source [file join [file dirname [info script]] common.tcl]

# Release 3.0's routed database is read from its own folder. Nothing of it
# moves: spares go only where fill stands.
read_db [file join $spares(base) 14_finish.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dir $flow(build)/reports
file mkdir $dir
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match $spares(prefix)* [$inst getName]]} {
        fail "the base database already holds spares ([$inst getName])"
    }
}

# DONT TOUCH
write_dont_touch $dir/spare_dont_touch.txt

# FREE ROOM
# Room for a spare is a run of fill cells in a row, away from every macro
# and its keep-out.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $flow(macro_halo)]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc macro_at {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1 name
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}

set fill_masters $flow(fill_cells)
set fill_at [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set is_fill 0
    foreach pattern $fill_masters {
        if {[string match $pattern $name]} {
            set is_fill 1
        }
    }
    if {!$is_fill} continue
    set box [$inst getBBox]
    dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Runs of abutting fill cells in each row, as {x0 x1} in database units.
set free [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
dict for {y cells} $fill_at {
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1
        if {[llength $runs] && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    set kept {}
    foreach run $runs {
        lassign $run x0 x1
        if {[macro_at $x0 $y] eq "" && [macro_at $x1 $y] eq "" &&
            [macro_at $x0 [expr {$y + $row_height}]] eq "" && [macro_at $x1 [expr {$y + $row_height}]] eq ""} {
            lappend kept $run
        }
    }
    dict set free $y $kept
}

# PIN ACCESS
# The tie routes reach the spares' inputs on M2 tracks, so a spare may only
# stand where each input keeps a free M2 track over it. Every M2 shape of
# the routed nets blocks its tracks, widened by the spacing to a via's
# landing.
set track_offsets {45 81 117 153 189 225}
set access_margin 60
set band 26
set blocked [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach_wire_shape shape via $wire {
        if {$via ne "NULL"} {
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {"M2" ni $layers} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set first [expr {($y0 - $band - [$core yMin]) / $row_height}]
        set last [expr {($y1 + $band - [$core yMin]) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            set base [expr {[$core yMin] + $row * $row_height}]
            foreach offset $track_offsets {
                set track [expr {$base + $offset}]
                if {$y0 < $track + $band && $y1 > $track - $band} {
                    dict lappend blocked $track [list [expr {[$shape xMin] - $access_margin}] [expr {[$shape xMax] + $access_margin}]]
                }
            }
        }
    }
}
dict for {track spans} $blocked {
    dict set blocked $track [lsort -integer -index 0 $spans]
}

proc track_free {track x} {
    if {![dict exists $::blocked $track]} {
        return 1
    }
    foreach span [dict get $::blocked $track] {
        lassign $span x0 x1
        if {$x0 > $x} {
            return 1
        }
        if {$x1 > $x} {
            return 0
        }
    }
    return 1
}

# Input pins of each master as {x y0 y1}: the centre of the widest upright
# M1 bar and its extent, in the cell's own frame.
set pin_bars [dict create]
proc pin_bars {master_name} {
    if {[dict exists $::pin_bars $master_name]} {
        return [dict get $::pin_bars $master_name]
    }
    set bars {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set best {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M1"} continue
                set height [expr {[$box yMax] - [$box yMin]}]
                if {$best eq "" || $height > [lindex $best 3]} {
                    set best [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] $height]
                }
            }
        }
        if {$best eq ""} {
            fail "$master_name/[$mterm getName] has no M1 shape"
        }
        lappend bars [lrange $best 0 2]
    }
    dict set ::pin_bars $master_name $bars
    return $bars
}

# M2 shapes of each master, pins and obstructions, as {x0 y0 x1 y1}.
set m2_boxes [dict create]
proc m2_boxes {master_name} {
    if {[dict exists $::m2_boxes $master_name]} {
        return [dict get $::m2_boxes $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set found {}
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set ::m2_boxes $master_name $found
    return $found
}

proc span_free {track x0 x1} {
    if {![dict exists $::blocked $track]} {
        return 1
    }
    foreach span [dict get $::blocked $track] {
        lassign $span s0 s1
        if {$s0 >= $x1} {
            return 1
        }
        if {$s1 > $x0} {
            return 0
        }
    }
    return 1
}

# A place is good when the cell's own M2 shapes clear every routed M2 shape
# and each input keeps a free M2 track over it.
proc accessible {master_name x y} {
    set flipped [expr {[dict get $::row_orient $y] ne "R0"}]
    foreach box [m2_boxes $master_name] {
        lassign $box x0 y0 x1 y1
        if {$flipped} {
            lassign [list [expr {$::row_height - $y1}] [expr {$::row_height - $y0}]] y0 y1
        }
        foreach offset $::track_offsets {
            if {$y0 < $offset + $::band && $y1 > $offset - $::band &&
                ![span_free [expr {$y + $offset}] [expr {$x + $x0}] [expr {$x + $x1}]]} {
                return 0
            }
        }
    }
    foreach bar [pin_bars $master_name] {
        lassign $bar px y0 y1
        if {$flipped} {
            lassign [list [expr {$::row_height - $y1}] [expr {$::row_height - $y0}]] y0 y1
        }
        set found 0
        foreach offset $::track_offsets {
            if {$offset - 11 < $y0 || $offset + 11 > $y1} continue
            if {[track_free [expr {$y + $offset}] [expr {$x + $px}]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Best free place for a cell near a point: the smallest Manhattan distance
# from the cell's origin to the point, within the limit, where every input
# can be reached.
proc best_place {master_name width cx cy limit} {
    set best {}
    dict for {y runs} $::free {
        set dy [expr {abs($y - $cy)}]
        if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} continue
        foreach run $runs {
            lassign $run x0 x1
            if {$x1 - $x0 < $width || $x1 < $cx - $limit || $x0 > $cx + $limit} continue
            set x [expr {min(max($cx, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
            # Sites outward from the nearest one, on both sides.
            for {set step 0} {$step < 200} {incr step} {
                set found 0
                foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
                    if {$candidate < $x0 || $candidate + $width > $x1} continue
                    set distance [expr {abs($candidate - $cx) + $dy}]
                    if {$distance > $limit || ($best ne "" && $distance >= [lindex $best 0])} continue
                    if {[accessible $master_name $candidate $y]} {
                        set best [list $distance $candidate $y]
                        set found 1
                        break
                    }
                }
                if {$found || ($best ne "" && $step * $::site_width + $dy >= [lindex $best 0])} break
            }
        }
    }
    return $best
}

proc take {x y width} {
    set runs {}
    foreach run [dict get $::free $y] {
        lassign $run x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
            if {$x > $x0} {
                lappend runs [list $x0 $x]
            }
            if {$x + $width < $x1} {
                lappend runs [list [expr {$x + $width}] $x1]
            }
        } else {
            lappend runs $run
        }
    }
    dict set ::free $y $runs
}

# Places every cell of a cluster around a point, tie cells first. Returns
# the places, or nothing if one cell finds no room within the stray limit;
# the room is then given back.
proc place_cluster {cells cx cy} {
    set saved $::free
    set limit [dbu $::spares(stray_um)]
    set places {}
    foreach cell $cells {
        lassign $cell name master
        set width [[[ord::get_db] findMaster $master] getWidth]
        set best [best_place $master $width $cx $cy $limit]
        if {$best eq ""} {
            set ::free $saved
            return {}
        }
        lassign $best distance x y
        take $x $y $width
        lappend places [list $name $master $x $y]
    }
    return $places
}

# CLUSTER CONTENTS
set mix [read_table $dir/spare_mix.tsv]
proc base_cells {} {
    set cells {}
    foreach {master count} $::spares(base_cells) {
        lappend cells {*}[lrepeat $count $master]
    }
    return $cells
}
proc unit_cells {unit} {
    set cells [base_cells]
    lappend cells {*}[lrepeat $::spares(unit_flops) $::spares(flop)]
    foreach row $::mix {
        if {[dict get $row unit] eq $unit && [dict get $row extra] > 0} {
            lappend cells {*}[lrepeat [dict get $row extra] [dict get $row master]]
        }
    }
    if {[dict exists $::spares(unit_extra) $unit]} {
        foreach {master count} [dict get $::spares(unit_extra) $unit] {
            lappend cells {*}[lrepeat $count $master]
        }
    }
    return $cells
}

# Inputs of a master that a tie holds low.
proc inputs_of {master_name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Named cells of a cluster: ties first, then the widest spares, so that the
# ties and flops take the places nearest the point.
proc cluster_cells {cluster masters} {
    set inputs 0
    foreach master $masters {
        incr inputs [llength [inputs_of $master]]
    }
    set ties [expr {($inputs + $::spares(tie_fanout) - 1) / $::spares(tie_fanout)}]
    set cells {}
    for {set index 0} {$index < $ties} {incr index} {
        lappend cells [list $::spares(tie_prefix)${cluster}_$index $::spares(tie_cell)]
    }
    set by_width [lmap master $masters { list $master [[[ord::get_db] findMaster $master] getWidth] }]
    set index 0
    foreach pair [lsort -integer -decreasing -index 1 $by_width] {
        lappend cells [list $::spares(prefix)${cluster}_$index [lindex $pair 0]]
        incr index
    }
    return $cells
}

# A cluster over a macro, or without room at its point, moves to the nearest
# point where it fits, searched on rings of one row height.
proc build_cluster {cluster kind unit masters tx ty} {
    set cells [cluster_cells $cluster $masters]
    set reason -
    set macro [macro_at $tx $ty]
    if {$macro ne ""} {
        set reason "over $macro"
    }
    set step $::row_height
    for {set ring 0} {$ring <= 40} {incr ring} {
        set points {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            set j [expr {$ring - abs($i)}]
            lappend points [list $i $j]
            if {$j} {
                lappend points [list $i [expr {-$j}]]
            }
        }
        foreach point $points {
            lassign $point i j
            set x [expr {$tx + $i * $step}]
            set y [expr {$ty + $j * $step}]
            if {[macro_at $x $y] ne ""} continue
            set places [place_cluster $cells $x $y]
            if {[llength $places]} {
                if {$ring && $reason eq "-"} {
                    set reason "no room at the point"
                }
                set moved [expr {$ring ? "yes" : "no"}]
                lappend ::clusters [list $cluster $kind $unit $tx $ty $x $y $moved $reason $places]
                return
            }
        }
    }
    fail "cluster $cluster finds no room near [microns $tx] [microns $ty]"
}

# GRID
# Points at the centres of a grid of about spares(grid_pitch) over the core.
# A point over a macro or its keep-out is dropped: the hold-buffer channels
# between the macros are narrow, and the unit clusters of the writer and the
# reader serve that region.
set clusters {}
set columns [expr {max(1, round([microns [$core dx]] / $spares(grid_pitch)))}]
set rows [expr {max(1, round([microns [$core dy]] / $spares(grid_pitch)))}]
puts "SPARES grid of $columns x $rows, pitch [format %.2f [expr {[microns [$core dx]] / $columns}]] x [format %.2f [expr {[microns [$core dy]] / $rows}]] um"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        set macro [macro_at $x $y]
        if {$macro ne ""} {
            puts "SPARES grid point g$column$row at [microns $x] [microns $y] is over $macro and is dropped"
            continue
        }
        build_cluster g$column$row grid - [base_cells] $x $y
    }
}

# UNIT CLUSTERS
# One beside each control unit, at the median of its registers' origins.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set registers [unit_registers $block]
dict for {unit insts} $registers {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    build_cluster $unit unit $unit [unit_cells $unit] [median $xs] [median $ys]
}

# REACH
# A register farther than spares(reach_um) from every cluster gets one more
# cluster of the base set, at the median of such registers of its unit.
proc uncovered {insts} {
    set reach [dbu $::spares(reach_um)]
    set far {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set near 0
        foreach cluster $::clusters {
            lassign $cluster name kind unit tx ty cx cy
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far $inst
        }
    }
    return $far
}
dict for {unit insts} $registers {
    for {set extra 1} {$extra <= 4} {incr extra} {
        set far [uncovered $insts]
        if {![llength $far]} break
        set xs [lmap inst $far { lindex [$inst getLocation] 0 }]
        set ys [lmap inst $far { lindex [$inst getLocation] 1 }]
        puts "SPARES $unit: [llength $far] registers out of reach, one more cluster"
        build_cluster ${unit}_$extra unit $unit [base_cells] [median $xs] [median $ys]
    }
    if {[llength [uncovered $insts]]} {
        fail "registers of $unit stay out of reach of every cluster"
    }
}

# CELLS
# The fill under each spare goes, and the spares and their ties are placed in
# the rows' orientation.
set removed {}
foreach cluster $clusters {
    foreach place [lindex $cluster 9] {
        lassign $place name master x y
        set width [[[ord::get_db] findMaster $master] getWidth]
        set kept {}
        foreach cell [dict get $fill_at $y] {
            lassign $cell x0 x1 inst
            if {$x0 < $x + $width && $x1 > $x} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            } else {
                lappend kept $cell
            }
        }
        dict set fill_at $y $kept
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# TIES
# Each spare input joins the nearest tie of its cluster that has a pin free.
# With SPARE_TIE_PER_CELL set, all inputs of a spare join one tie, the
# nearest with room for them all, because two tie nets on neighbouring pins
# of one cell can leave their M2 wires too close at the ends.
set per_cell [expr {[info exists ::env(SPARE_TIE_PER_CELL)] && $::env(SPARE_TIE_PER_CELL)}]
foreach cluster $clusters {
    set ties {}
    set spare_cells {}
    foreach place [lindex $cluster 9] {
        lassign $place name master x y
        if {[string match $spares(tie_prefix)* $name]} {
            set net [odb::dbNet_create $block [string map [list $spares(tie_prefix) $spares(tie_net_prefix)] $name]]
            [[$block findInst $name] findITerm L] connect $net
            lappend ties [list $net $x $y 0]
        } else {
            lappend spare_cells $place
        }
    }
    foreach place $spare_cells {
        lassign $place name master x y
        set inst [$block findInst $name]
        set pins [inputs_of $master]
        set need [expr {$per_cell ? [llength $pins] : 1}]
        set best -1
        foreach pin $pins {
            if {$best < 0 || !$per_cell} {
                set best -1
                for {set index 0} {$index < [llength $ties]} {incr index} {
                    lassign [lindex $ties $index] net tx ty used
                    if {$used + $need > $spares(tie_fanout)} continue
                    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                if {$best < 0} {
                    fail "cluster [lindex $cluster 0] has no tie pin free for $name/$pin"
                }
            }
            lassign [lindex $ties $best] net tx ty used
            [$inst findITerm $pin] connect $net
            lset ties $best 3 [expr {$used + 1}]
        }
    }
}

# SUPPLY AND FILL
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
filler_placement -prefix FILLER_SPARES_ $flow(fill_cells)
global_connect
check_supply_pins

# REPORTS
set channel [open $dir/spare_clusters.tsv w]
puts $channel [join {cluster kind unit target_x target_y x y moved reason} \t]
set cells 0
foreach cluster $clusters {
    lassign $cluster name kind unit tx ty x y moved reason places
    puts $channel [join [list $name $kind $unit [format %.3f [microns $tx]] [format %.3f [microns $ty]] \
        [format %.3f [microns $x]] [format %.3f [microns $y]] $moved $reason] \t]
    incr cells [llength $places]
    if {$moved eq "yes"} {
        puts "SPARES $name moved [format %.2f [microns [expr {abs($x - $tx) + abs($y - $ty)}]]] um: $reason"
    }
}
close $channel
set channel [open $dir/spare_fill_removed.txt w]
puts $channel [join [lsort -dictionary $removed] "\n"]
close $channel
puts "SPARES [llength $clusters] clusters, $cells cells with their ties, [llength $removed] fill cells removed"

check_placement -verbose -report_file_name $dir/check_placement_spares.rpt
write_def $flow(build)/spares_placed.def
save_stage spares_1_place
