source [file join [file dirname [info script]] common.tcl]

# The routed fix against release 3.1, from their final DEFs: every net
# outside the changed list and every component keep their text, and each
# changed net is given with its layers before and after. A mask changes
# where the shapes of a changed net on it differ.
read_db $flow(build)/14_finish.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dir $flow(build)/reports

# Routing statements of a net entry, each with the layers that it draws on.
set via_layers [dict create]
proc layers_of_via {name} {
    if {[dict exists $::via_layers $name]} {
        return [dict get $::via_layers $name]
    }
    set via [$::tech findVia $name]
    if {$via eq "NULL"} {
        set via [$::block findVia $name]
    }
    if {$via eq "NULL"} {
        fail "via $name is in no LEF or DEF"
    }
    set layers {}
    foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
    }
    dict set ::via_layers $name [lsort -unique $layers]
    return [dict get $::via_layers $name]
}

proc statements {entry} {
    set found [dict create]
    set text "[join $entry { }] "
    foreach piece [lrange [regexp -all -inline -indices {(?:ROUTED|NEW) } $text] 0 end] {
        lassign $piece from to
        set rest [string range $text [expr {$to + 1}] end]
        regexp {^(.*?)(?= NEW | \+ | ;|$)} $rest -> statement
        set tokens [regexp -all -inline {\S+} $statement]
        set layers [list [lindex $tokens 0]]
        foreach token [lrange $tokens 1 end] {
            if {[regexp {^[A-Za-z]} $token] && $token ni {RECT MASK VIRTUAL}} {
                lappend layers {*}[layers_of_via $token]
            }
        }
        foreach layer [lsort -unique $layers] {
            dict lappend found $layer $statement
        }
    }
    return $found
}

set base_def [file join $metal(base) final.def]
set final_def $flow(build)/final.def
set base_lines [read_lines $base_def]
set final_lines [read_lines $final_def]
set listed [read_lines $flow(build)/metal_nets.txt]
set before [section_entries $base_lines NETS $base_def]
set after [section_entries $final_lines NETS $final_def]
set faults {}

# UNCHANGED
set kept 0
dict for {name entry} $before {
    if {$name in $listed} continue
    if {![dict exists $after $name]} {
        lappend faults "net $name of release 3.1 is gone"
    } elseif {[dict get $after $name] ne $entry} {
        lappend faults "net $name is outside the edit list and its DEF text changed"
    } else {
        incr kept
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name] && $name ni $listed} {
        lappend faults "net $name is new and outside the edit list"
    }
}
set components_same [expr {[section_entries $base_lines COMPONENTS $base_def] eq [section_entries $final_lines COMPONENTS $final_def]}]
if {!$components_same} {
    lappend faults "the components differ from release 3.1's"
}

# CHANGED NETS AND MASKS
proc by_level {a b} {
    return [expr {[[$::tech findLayer $a] getNumber] - [[$::tech findLayer $b] getNumber]}]
}

set masks [dict create]
set rows {}
foreach name $listed {
    if {![dict exists $after $name]} {
        lappend faults "changed net $name is not in the final DEF"
        continue
    }
    set old [expr {[dict exists $before $name] ? [statements [dict get $before $name]] : [dict create]}]
    set new [statements [dict get $after $name]]
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set was [expr {[dict exists $old $layer] ? [lsort [dict get $old $layer]] : {}}]
        set is [expr {[dict exists $new $layer] ? [lsort [dict get $new $layer]] : {}}]
        if {$was ne $is} {
            dict incr masks $layer
        }
    }
    set order {}
    foreach layers [list [dict keys $old] [dict keys $new]] {
        lappend order [join [lmap layer [lsort -command by_level $layers] { set layer }] ,]
    }
    lappend rows [list $name {*}$order]
}

set channel [open $dir/metal_eco.txt w]
puts $channel "METAL FIX AGAINST RELEASE 3.1"
puts $channel [format "nets kept           %d of %d" $kept [expr {[dict size $before] - [llength [lmap name $listed { expr {[dict exists $before $name] ? $name : [continue]} }]]}]]
puts $channel [format "components kept     %s" [expr {$components_same ? "all" : "no"}]]
puts $channel [format "nets changed        %d" [llength $listed]]
puts $channel "masks that change   [join [lsort -command by_level [dict keys $masks]] { }]"
puts $channel ""
puts $channel "spares used"
foreach line [read_lines $dir/metal_spares.txt] {
    puts $channel "  [string map {\t {  }} $line]"
}
puts $channel ""
puts $channel "changed nets: layers before, layers after"
foreach row $rows {
    lassign $row name was is
    puts $channel [format "  %-28s %-22s %s" $name [expr {$was eq "" ? "-" : $was}] [expr {$is eq "" ? "-" : $is}]]
}
close $channel

foreach layer $metal(held_layers) {
    if {[dict exists $masks $layer]} {
        lappend faults "mask $layer changes, which the fix must keep"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "ERROR: $fault"
    }
    fail "[llength $faults] faults against release 3.1, see $dir/metal_eco.txt"
}
