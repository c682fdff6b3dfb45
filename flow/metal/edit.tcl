source [file join [file dirname [info script]] common.tcl]

# The edit list is applied to release 3.1's routed database, which stays as
# it is. The changed nets lose their wires, and the route stage lays them
# again from the DEF that this stage writes.
read_db [file join $metal(base) 14_finish.odb]
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir
set faults {}

# CHECK THE LIST
set edits [read_edits $metal(edits)]
set spares_used [dict create]
set touched [dict create]
foreach edit $edits {
    lassign $edit inst_name pin old new
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$inst_name of the edit list is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $old} {
        fail "$inst_name/$pin is on $current, not on $old as the edit list says"
    }
    if {[string match $spares(tie_prefix)* $inst_name]} {
        fail "$inst_name is a tie cell, which the fix leaves as it is"
    }
    if {[string match $spares(prefix)* $inst_name]} {
        if {[[$inst getMaster] isSequential]} {
            fail "$inst_name is a flop, and the fix uses no spare flop"
        }
        dict set spares_used $inst_name $inst
    } elseif {[$inst isDoNotTouch]} {
        fail "$inst_name is marked dont_touch and is no spare"
    }
    dict set touched $inst_name $inst
}

# APPLY
# Only the spares and nets that the list changes lose their dont_touch mark.
set changed [dict create]
dict for {name inst} $spares_used {
    $inst setDoNotTouch 0
}
foreach edit $edits {
    lassign $edit inst_name pin old new
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$old ne "-"} {
        set net [$block findNet $old]
        $net setDoNotTouch 0
        dict set changed $old $net
        $iterm disconnect
    }
    if {$new eq "-"} continue
    set net [$block findNet $new]
    if {$net eq "NULL"} {
        if {![string match $metal(net_prefix)* $new]} {
            fail "net $new is not in the layout, and a new net must be named $metal(net_prefix)*"
        }
        set net [odb::dbNet_create $block $new]
    }
    $net setDoNotTouch 0
    dict set changed $new $net
    $iterm connect $net
}
puts "METAL [llength $edits] pin connections changed, [dict size $changed] nets, [dict size $spares_used] spares"

# HELD LAYERS
# A changed net is routed again from scratch, so it may have no wire on the
# layers that the fix keeps.
set channel [open $dir/metal_nets_before.txt w]
puts $channel "net\tpins\tlayers"
dict for {name net} $changed {
    set layers [wire_layers $net]
    puts $channel "$name\t[llength [$net getITerms]]\t[join $layers ,]"
    foreach layer $layers {
        if {$layer in $metal(held_layers)} {
            lappend faults "net $name has wire on $layer, which the fix must keep"
        }
    }
}
close $channel

# SPARES USED
# Each spare used drives a net with a load, has every input on a net, and
# stands within reach of the logic that it joins. Its output must keep a
# free M2 track over its M1 bar, as its inputs did when it was placed.
set track_offsets {45 81 117 153 189 225}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set windows {}
dict for {name inst} $spares_used {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - [dbu 3.0]}] [expr {$y - [dbu 3.0]}] [expr {$x + [dbu 5.0]}] [expr {$y + [dbu 3.0]}]]
}
set m2_blocks {}
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach_wire_shape shape via $wire {
        if {$via ne "NULL"} {
            if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                lappend m2_blocks [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                break
            }
        }
    }
}

proc output_access {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set row [expr {([$box yMin] - [$::core yMin]) / $::row_height}]
        foreach offset $::track_offsets {
            set track [expr {[$::core yMin] + $row * $::row_height + $offset}]
            if {$track - 11 < [$box yMin] || $track + 11 > [$box yMax]} continue
            set free 1
            foreach block $::m2_blocks {
                lassign $block x0 y0 x1 y1
                if {$y0 < $track + 26 && $y1 > $track - 26 && $x0 < $cx + 60 && $x1 > $cx - 60} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return [format "M2 track at y %.3f um" [microns $track]]
            }
        }
    }
    return ""
}

set channel [open $dir/metal_spares.txt w]
puts $channel "spare\tmaster\tthreshold\tcluster\tjoins\tdistance_um\toutput_access"
dict for {name inst} $spares_used {
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold
    regexp "^$spares(prefix)(.+)_\[0-9\]+\$" $name -> cluster
    lassign [$inst getLocation] x y
    set farthest 0.0
    set joined {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is on no net"
            continue
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
            lappend faults "$name drives [$net getName], which has no load"
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[string match $spares(prefix)* [$other_inst getName]]} continue
            lassign [$other_inst getLocation] ox oy
            set distance [expr {[microns [expr {abs($ox - $x) + abs($oy - $y)}]]}]
            lappend joined [$other_inst getName]
            if {$distance > $farthest} {
                set farthest $distance
            }
        }
    }
    if {$farthest > $metal(reach_um)} {
        lappend faults [format "%s stands %.2f um from logic that it joins, over %s um" $name $farthest $metal(reach_um)]
    }
    set access [output_access $inst]
    if {$access eq ""} {
        lappend faults "$name has no free M2 track over its output"
    }
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $name $master $threshold $cluster \
        [join [lsort -unique $joined] ,] $farthest $access]
}
close $channel

if {[llength $faults]} {
    foreach fault $faults {
        puts "ERROR: $fault"
    }
    fail "[llength $faults] faults in the edit, see $dir/metal_nets_before.txt and $dir/metal_spares.txt"
}

# OUTPUTS
# The changed nets lose their wires. The marks that stay are written out,
# since the route and finish stages read the DEF, which has none.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $flow(build)/metal_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
write_dont_touch $dir/metal_dont_touch.txt
write_def $flow(build)/metal_edited.def
