# Windows of the neighbours' register clock arrival, relative to the block's
# mean, inside which every port budget of an interface still holds in func.
# A neighbour clock later by d takes d from an input's setup slack and adds it
# to its hold slack, and does the opposite for an output. Each slack is the
# lesser of the sign-off timer's worst at the interface's ends and our own
# timing of the port paths alone.
# Arguments: sign-off timing folder of func, folder of our reports, output file.

lassign $argv signoff_dir report_dir output
if {$output eq ""} {
    puts "usage: tclsh port_windows.tcl SIGNOFF_FUNC_TIMING_DIR REPORT_DIR OUTPUT"
    exit 1
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

set corners {SS TT FF}
set interfaces {
    ingress   in  {ing_valid ing_first ing_data}
    egr_ready in  {egr_ready}
    egress    out {egr_valid egr_data egr_side}
    ring_in   in  {ring_in_valid ring_in_write ring_in_done ring_in_addr ring_in_data ring_node_id}
    ring_out  out {ring_out_valid ring_out_write ring_out_done ring_out_addr ring_out_data}
}
set interface_of [dict create]
foreach {name side ports} $interfaces {
    dict set interface_of $name $name
    foreach port $ports {
        dict set interface_of $port $name
    }
}

proc port_base {name} {
    return [lindex [split $name {[}] 0]
}

proc lower {figures key value source} {
    if {![dict exists $figures $key] || $value < [lindex [dict get $figures $key] 0]} {
        dict set figures $key [list $value $source]
    }
    return $figures
}

# SLACKS
# figures: {corner interface setup|hold} -> {slack_ps source}
set figures [dict create]
foreach corner $corners {
    set file [file join $signoff_dir $corner sta.tsv]
    if {![file exists $file]} {
        fail "no sign-off timing report $file"
    }
    set channel [open $file]
    set count 0
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        if {[llength $fields] != 7} {
            fail "$file: unparsed slack line: $line"
        }
        lassign $fields - delay check - slack endpoint startpoint
        set kinds {setup setup hold hold {output setup} setup {output hold} hold {latch setup} setup {latch hold} hold}
        if {![dict exists $kinds $check]} {
            fail "$file: unknown check '$check' in: $line"
        }
        set check [dict get $kinds $check]
        foreach pin [list $startpoint $endpoint] {
            set base [port_base $pin]
            if {[dict exists $interface_of $base]} {
                set key [list $corner [dict get $interface_of $base] $check]
                set figures [lower $figures $key [expr {$slack * 1000.0}] sign-off]
                incr count
            }
        }
    }
    close $channel
    if {!$count} {
        fail "$file holds no port path"
    }

    set file [file join $report_dir interface_slacks_func_[string tolower $corner].txt]
    if {![file exists $file]} {
        fail "no report $file"
    }
    set channel [open $file]
    set seen [dict create]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string match "interface *" $line]} continue
        if {[scan $line "%s %s %f %f" name side setup hold] != 4} {
            fail "$file: unparsed line: $line"
        }
        if {![dict exists $interface_of $name]} continue
        dict set seen $name 1
        set figures [lower $figures [list $corner $name setup] $setup own]
        set figures [lower $figures [list $corner $name hold] $hold own]
    }
    close $channel
    foreach {name side ports} $interfaces {
        if {![dict exists $seen $name]} {
            fail "$file has no line for $name"
        }
    }
}

# WINDOWS
set channel [open $output w]
puts $channel "# func, slacks in ps at SS, TT and FF; window of the neighbour's clock, later is positive"
puts $channel [format "%-10s %-4s %-22s %-22s %s" interface side "least setup (corner)" "least hold (corner)" window_ps]
set windows [dict create]
foreach {name side ports} $interfaces {
    set least [dict create]
    foreach check {setup hold} {
        foreach corner $corners {
            set key [list $corner $name $check]
            if {![dict exists $figures $key]} {
                fail "no $check slack for $name at $corner"
            }
            lassign [dict get $figures $key] slack source
            if {![dict exists $least $check] || $slack < [lindex [dict get $least $check] 0]} {
                dict set least $check [list $slack "$corner $source"]
            }
        }
    }
    lassign [dict get $least setup] setup setup_from
    lassign [dict get $least hold] hold hold_from
    if {$side eq "in"} {
        set window [list [expr {-$hold}] $setup]
    } else {
        set window [list [expr {-$setup}] $hold]
    }
    dict set windows $name $window
    puts $channel [format "%-10s %-4s %8.1f (%-11s) %8.1f (%-11s) %+.1f to %+.1f" $name $side \
        $setup $setup_from $hold $hold_from {*}$window]
}

# One neighbour drives ring_in and takes ring_out, and the trace writer drives
# egr_ready and takes egress, so each pair must hold together.
puts $channel ""
foreach {name parts} {ring {ring_in ring_out} trace_writer {egr_ready egress} front_end {ingress}} {
    set early -1e9
    set late 1e9
    foreach part $parts {
        lassign [dict get $windows $part] from to
        set early [expr {max($early, $from)}]
        set late [expr {min($late, $to)}]
    }
    puts $channel [format "%-13s %+.1f to %+.1f ps, width %.1f ps" $name $early $late [expr {$late - $early}]]
}
close $channel
puts "PORT WINDOWS written to $output"
