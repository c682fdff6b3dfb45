source [file join [file dirname [info script]] spares common.tcl]

# The worst setup path into and out of each control unit's flops, in
# functional mode at SS, on the final DEF and the sign-off run's parasitics.
set spef $::env(SLACK_SPEF)
set def $flow(build)/final.def
set case ""
if {[info exists ::env(CHECK_CASE)]} {
    set case _[file rootname [file tail $::env(CHECK_CASE)]]
    source $::env(CHECK_CASE)
}
set dir $flow(build)/reports
file mkdir $dir
set report $dir/unit_slacks$case.txt
file delete $report

if {![file exists $def]} {
    fail "no DEF $def"
}
if {![file exists $spef]} {
    fail "no parasitics $spef"
}
read_libraries
read_lefs
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# FLOPS BY UNIT
# A flop belongs to the first unit that takes it, as in the spare stages.
set flops [dict create]
set data_pins [dict create]
foreach {unit patterns} $spares(units) {
    dict set flops $unit {}
    dict set data_pins $unit {}
}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] eq $flow(macro)} continue
    set unit [unit_of [get_full_name $cell]]
    if {$unit ne ""} {
        dict lappend flops $unit $cell
    }
}
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    set unit [unit_of [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$unit ne ""} {
        dict lappend data_pins $unit $pin
    }
}

# WORST PATHS
# Logic depth counts every cell between the two flops, buffers included. The
# path's pins run back from the end through the launching clock tree, so the
# count stops at the launching flop.
proc worst_path {side objects} {
    set ends [find_timing_paths -$side $objects -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set cells {}
    foreach pin [[$end path] pins] {
        if {$pin eq $start} break
        if {$pin ne $finish && ![$pin is_top_level_port]} {
            lappend cells [get_full_name [$pin instance]]
        }
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    return [list [expr {[$end slack] * 1e12}] [llength [lsort -unique $cells]] \
        [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
        [get_full_name $start] [get_full_name $finish]]
}

set rows {}
set faults {}
foreach {unit patterns} $spares(units) {
    if {![llength [dict get $flops $unit]]} {
        lappend faults "unit $unit matches no flop"
        continue
    }
    set count [llength [dict get $flops $unit]]
    set into [worst_path to [dict get $data_pins $unit]]
    set out_of [worst_path from [dict get $flops $unit]]
    if {![llength $into] && ![llength $out_of]} {
        lappend faults "unit $unit has no timed path into or out of its flops"
        continue
    }
    foreach side {in out} path [list $into $out_of] {
        if {[llength $path]} {
            lappend rows [list $unit $count $side {*}$path]
        } else {
            lappend rows [list $unit $count $side "" "" "" "" "no timed path" ""]
        }
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "ERROR: $fault"
    }
    fail "no slack for [llength $faults] of [expr {[llength $spares(units)] / 2}] units"
}

set channel [open $report w]
puts $channel "# func SS, cclk $cclk_period ps, parasitics $spef"
puts $channel [format "%-9s %5s %-4s %9s %5s %-6s %-7s  %s" unit flops side slack_ps depth launch capture "startpoint -> endpoint"]
foreach row $rows {
    lassign $row unit count side slack depth launch capture start finish
    if {$slack eq ""} {
        puts $channel [format "%-9s %5d %-4s %9s %5s %-6s %-7s  %s" $unit $count $side - - - - $start]
    } else {
        puts $channel [format "%-9s %5d %-4s %9.1f %5d %-6s %-7s  %s -> %s" $unit $count $side $slack $depth $launch $capture $start $finish]
    }
}
close $channel
puts "UNIT SLACKS written to $report"
