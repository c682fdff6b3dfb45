source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spares settings.tcl]

# The metal stages run on four threads, whatever the release stages take.
set flow(threads) 4
set_thread_count $flow(threads)
set metal(base) [expr {[info exists ::env(METAL_BASE)] ? $::env(METAL_BASE) : "build/spares/pnr"}]
set metal(edits) [expr {[info exists ::env(METAL_EDITS)] ? $::env(METAL_EDITS) : "eco/metal/edits.tsv"}]

# NAMES AND LAYERS
# New nets of the edit list carry the prefix. The fix may change M4 and the
# layers below it, and no wire may stand on the held layers.
set metal(net_prefix) metal_net_
set metal(top_layer) M4
set metal(held_layers) {V4 M5 V5 M6 V6 M7}
set metal(reach_um) 20.0

proc read_lines {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    return $lines
}

# Layers of a net's wire, vias by their cut layer, in the order of the stack.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found [dict create]
    foreach_wire_shape shape via $wire {
        if {$via ne "NULL"} {
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    dict set found [$layer getName] [$layer getNumber]
                }
            }
        } else {
            set layer [$shape getTechLayer]
            dict set found [$layer getName] [$layer getNumber]
        }
    }
    return [lmap pair [lsort -integer -index 1 [lmap {name number} $found { list $name $number }]] { lindex $pair 0 }]
}

# Edit list: instance, pin, old net and new net, tab-separated, with a
# header line. A net of "-" is no net.
proc read_edits {file} {
    set lines [read_lines $file]
    set header [split [lindex $lines 0] \t]
    if {$header ne {instance pin old_net new_net}} {
        fail "$file: the header is not 'instance pin old_net new_net' separated by tabs"
    }
    set edits {}
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            fail "$file: cannot read '$line'"
        }
        lappend edits $fields
    }
    if {![llength $edits]} {
        fail "$file holds no edit"
    }
    return $edits
}
