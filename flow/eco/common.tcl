source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] .. .. scripts scan_chain.tcl]

# The ECO runs on four threads, whatever the release stages take.
set flow(threads) 4
set_thread_count $flow(threads)

set eco(base) [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/pnr"}]
set eco(netlist) [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : $flow(netlist)}]
set eco(endpoints) [expr {[info exists ::env(ECO_ENDPOINTS)] ? $::env(ECO_ENDPOINTS) : "eco/endpoints.txt"}]
set eco(prefix) eco_
set eco(buffer) BUFx2_ASAP7_75t_R
set eco(tie_cells) {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R}
# Reuse of the layout's own logic in the copied cones, which release 4.0's
# ECO sets.
set eco(reuse) [expr {[info exists ::env(ECO_REUSE)] && $::env(ECO_REUSE)}]
set eco(spare_prefix) spare_
# A second repair of the new logic on the global routes, which release 4.0's
# ECO sets too.
set eco(routed_repair) [expr {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR)}]

# The release database is read from its own folder. Every later stage reads
# and writes the ECO's folder.
proc open_base {} {
    set own $::flow(build)
    set ::flow(build) $::eco(base)
    open_corners 14_finish
    set ::flow(build) $own
}

# NAMES
# The database escapes the brackets in instance names; the netlists and the
# chain list do not.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# CONNECTIONS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Centre of a cell or a port, in database units.
proc centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The cell that gives a register pin its clock: the first one up the tree that
# is no buffer, or the port.
proc clock_root_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [plain [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# STATE OF THE LAYOUT
# Each cell's master, place and status, and each signal net's pins, so that a
# later state can be compared with it.
proc layout_state {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap term [concat [$net getITerms] [$net getBTerms]] { term_name $term }]]
    }
    return [dict create cells $cells nets $nets]
}

# Cells added, removed, resized and moved, and the nets that are new or whose
# pins changed or moved, from one state to the next.
proc layout_changes {before after} {
    set old_cells [dict get $before cells]
    set new_cells [dict get $after cells]
    set changes [dict create added {} removed {} resized {} moved {} nets {} removed_nets {}]
    dict for {name state} $new_cells {
        if {![dict exists $old_cells $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $old_cells $name] master location orient
        lassign $state new_master new_location new_orient
        if {$master ne $new_master} {
            dict lappend changes resized $name
        }
        if {$location ne $new_location || $orient ne $new_orient} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $old_cells {
        if {![dict exists $new_cells $name]} {
            dict lappend changes removed $name
        }
    }
    set shifted [dict create]
    foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
        dict set shifted $name 1
    }
    set old_nets [dict get $before nets]
    dict for {name pins} [dict get $after nets] {
        set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $shifted [file dirname $pin]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            dict lappend changes nets $name
        }
    }
    dict for {name pins} $old_nets {
        if {![dict exists [dict get $after nets] $name]} {
            dict lappend changes removed_nets $name
        }
    }
    return $changes
}

# A signature of each routed net's wires: length, entries and a hash of
# the entries. The router's changes to nets that the ECO did not touch show
# in it.
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set hash 0
        set entries [$wire length]
        for {set index 0} {$index < $entries} {incr index} {
            set hash [expr {($hash * 31 + [$wire getData $index]) & 0xffffffff}]
        }
        dict set signatures [$net getName] [list [$wire getLength] $entries $hash]
    }
    return $signatures
}

# SLACK
# Worst setup and hold slack at both corners, in ps, and at the given pins.
proc corner_slacks {{pins {}}} {
    set figures [dict create]
    foreach scene $::flow(corners) {
        if {[llength $pins]} {
            foreach {delay key} {max setup min hold} {
                set ends [find_timing_paths -path_delay $delay -scene $scene -to $pins -group_path_count 1 -sort_by_slack]
                set slack [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "-"}]
                dict set figures ${key}_$scene $slack
            }
        } else {
            dict set figures setup_$scene [format %.1f [worst_slack -max -scene $scene]]
            dict set figures hold_$scene [format %.1f [worst_slack -min -scene $scene]]
        }
    }
    return $figures
}

# Timing pins and ports by their names in the database.
proc timing_terms {names} {
    set found {}
    foreach name $names {
        if {[string first / $name] < 0} {
            lappend found {*}[get_ports -quiet $name]
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {![llength $pin]} {
            fail "no timing pin $name"
        }
        lappend found {*}$pin
    }
    return $found
}

proc slack_line {label figures} {
    set text [format "%-34s" $label]
    foreach key {setup_ss setup_ff hold_ss hold_ff} {
        append text [format " %9s" [dict get $figures $key]]
    }
    return $text
}
