source [file join [file dirname [info script]] common.tcl]

# Two sessions run side by side, so each takes half of the flow's threads.
set_thread_count [expr {$flow(threads) / 2}]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set views $flow(build)/views
set dir [expr {[info exists ::env(VIEW_CHECK_DIR)] ? $::env(VIEW_CHECK_DIR) : "$flow(build)/views_check"}]
file mkdir $dir
if {![dict exists {func 1 shift 1} $mode] || ![dict exists {ss 1 ff 1} $corner] || $step ni {routed model}} {
    fail "mode $mode, corner $corner or step $step is unknown"
}
set routed_slacks $dir/${mode}_${corner}_routed.txt
set port_sdc $dir/${mode}_${corner}_ports.sdc
if {$step eq "routed"} {
    file delete $routed_slacks $port_sdc
}

# Inputs are timed from their ports and outputs to theirs, as in the
# interface slack report.
set interfaces {
    ingress   from {ing_valid ing_first ing_data[*]}
    egr_ready from {egr_ready}
    egress    to   {egr_valid egr_data[*] egr_side[*]}
    ring_in   from {ring_in_* ring_node_id[*]}
    ring_out  to   {ring_out_*}
}
if {$mode eq "shift"} {
    lappend interfaces scan_in from {scan_in[*]} scan_out to {scan_out[*]}
}

proc worst_slacks {} {
    set rows {}
    foreach {name side ports} $::interfaces {
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                fail "$::mode $::corner: no $check path $side the $name ports"
            }
            set end [lindex $ends 0]
            set slack [expr {[$end slack] * 1e12}]
            if {abs($slack) > 1e6} {
                fail "$::mode $::corner: the $check slack of $name is $slack ps"
            }
            lappend rows [list $name $check $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $rows
}

# FAIR COMPARISON
# Both sides take the port constraints that the routed step writes out, with
# each port delay on its clock alone, because the wrapper has no register to
# refer to. The routed design takes the mode's OCV derates. The model's setup
# and hold arcs already hold derated delays, but its output arcs were written
# without them, so the wrapper derates cell delays only. These reach the
# model's output arcs and no check, as in a top that derates every cell.
# Uncertainty is not in the model, and both sides take the mode's. Neither
# side has a port driver, because the model was written from the mode SDC
# without set_driving_cell and the routed step reads the same copy. Both sides
# take the mode's set_load, and the model's output tables already hold the
# extracted wire to the pin. The routed design reads the views' SPEF, whose
# extraction has a single corner, so it serves SS and FF alike.
if {$step eq "routed"} {
    set libs [dict get [list ss $flow(libs) ff $flow(hold_libs)] $corner]
    foreach file [concat $libs $flow(build)/final.def $views/ftc.spef] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_lefs
    read_def $flow(build)/final.def

    # Without the tree flag the budget procedure gives the clock alone.
    set ::clock_tree_built 0
    read_constraints [sdc_without_drivers $mode $dir/${mode}_${corner}_no_driver.sdc]
    set_propagated_clock [all_clocks]
    read_spef $views/ftc.spef
    write_sdc -digits 4 $port_sdc

    set channel [open $routed_slacks w]
    foreach row [worst_slacks] {
        puts $channel [join $row "\t"]
    }
    close $channel
    puts "ROUTED $mode $corner slacks written to $routed_slacks"
    exit 0
}

# MODEL IN A WRAPPER
set lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/ftc_${mode}_${corner}.lib"}]
set model [file rootname [file tail $lib]]
set table $dir/$model.txt
file delete $table
foreach file [list $lib $views/ftc.lef $flow(build)/final.v $routed_slacks $port_sdc] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
read_liberty $lib
read_lef $flow(tech_lef)
read_lef $views/ftc.lef

set channel [open $flow(build)/final.v]
set ports {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
        lappend ports $direction $range $name
    } elseif {[llength $ports] && [string trim $line] ne ""} {
        break
    }
}
close $channel
if {![llength $ports]} {
    fail "$flow(build)/final.v declares no ports"
}
set names [lmap {direction range name} $ports { set name }]
set wrapper $dir/${model}_top.v
set channel [open $wrapper w]
puts $channel "module top ([join $names {, }]);"
foreach {direction range name} $ports {
    puts $channel "  $direction $range $name;"
}
puts $channel "  $flow(top) u_$flow(top) ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design top

# PORT CONSTRAINTS
# Commands are taken from the routed step's SDC, left out because the model
# already holds them or the wrapper lacks their objects, or refused.
set channel [open $port_sdc]
set text [read $channel]
close $channel
set command ""
set taken 0
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string match {*\\} [string trimright $line]]} continue
    set command [string trim [string map {"\\\n" " "} $command]]
    if {$command eq "" || [string index $command 0] eq "#"} {
        set command ""
        continue
    }
    regexp {^\S+} $command name
    if {[string match "*-reference_pin*" $command]} {
        fail "$port_sdc: a port delay has a reference pin: $command"
    }
    switch -- $name {
        create_clock - set_propagated_clock - set_clock_uncertainty - set_clock_groups -
        set_input_delay - set_output_delay - set_load {
            eval $command
            incr taken
        }
        set_case_analysis {
            if {[regexp {^set_case_analysis \S+ \[get_ports [^\]]+\]$} $command]} {
                eval $command
            }
        }
        set_timing_derate {
            # Derates of named cells and of checks are inside the model already.
            set words [split $command]
            if {"-clock" in $words || "-data" in $words} {
                fail "$port_sdc: a derate of clock or data paths alone cannot be put on the model: $command"
            }
            if {![string match {*\[*} $command] && "-cell_check" ni $words &&
                ("-cell_delay" in $words || "-net_delay" ni $words)} {
                set_timing_derate -cell_delay {*}[lsearch -all -inline -not -regexp $words {^(set_timing_derate|-cell_delay|-net_delay)$}]
            }
        }
        current_design - set_false_path - set_max_delay - set_min_delay - set_multicycle_path -
        set_disable_timing - set_disable_inferred_clock_gating {
        }
        default {
            fail "$port_sdc: unparsed command: [string range $command 0 120]"
        }
    }
    set command ""
}
if {!$taken} {
    fail "$port_sdc holds no clock or port constraint"
}
set_propagated_clock [all_clocks]

# COMPARISON
# Differences over the tolerance whose cause is known, by mode, corner,
# interface and check, with the range of model minus routed slack that they
# may take and the cause. At SS the layout tool's timer, which writes the
# models, gives a root mux (AO22x2) a faster output slew than sign-off's timer
# (23 against 30 ps at 3.4 fF in the 1.2 GHz grade), so the capture clock
# arrives up to 2 ps earlier there and input hold reads up to 3 ps better in
# the model. The layout tool's own timing of the routed design gives the
# model's value on each of these.
set tolerance 2.0
set root_mux_slew "the two timers' slew at the root mux output"
set known_differences [dict create \
    {func ss ingress hold} [list 0.0 3.0 $root_mux_slew] \
    {shift ss ingress hold} [list 0.0 3.0 $root_mux_slew] \
    {shift ss scan_in hold} [list 0.0 3.0 $root_mux_slew]]

set routed [dict create]
set channel [open $routed_slacks]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]} {
        fail "$routed_slacks: unparsed line: $line"
    }
    dict set routed [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
}
close $channel

set lines [list "$model against the routed design, $mode at $corner, port delays on the ideal clock edge" \
    [format "%-10s %-6s %10s %10s %8s  %s" interface check model_ps routed_ps diff_ps verdict]]
set faults {}
set largest 0.0
foreach row [worst_slacks] {
    lassign $row name check slack
    if {![dict exists $routed $name $check]} {
        fail "$routed_slacks has no $check slack of $name"
    }
    set other [dict get $routed $name $check]
    set difference [expr {$slack - $other}]
    set largest [expr {max($largest, abs($difference))}]
    set verdict pass
    if {abs($difference) > $tolerance} {
        set key [list $mode $corner $name $check]
        set known {}
        if {[dict exists $known_differences $key]} {
            set known [dict get $known_differences $key]
        }
        if {[llength $known] && $difference >= [lindex $known 0] && $difference <= [lindex $known 1]} {
            set verdict "known, [lindex $known 2]"
        } else {
            set verdict fail
            lappend faults [format "%s: %s %s differs by %.1f ps (model %.1f, routed %.1f)" \
                $model $name $check $difference $slack $other]
        }
    }
    lappend lines [format "%-10s %-6s %10.1f %10.1f %8.1f  %s" $name $check $slack $other $difference $verdict]
}
lappend lines [format "largest difference %.1f ps, tolerance %.1f ps" $largest $tolerance]
set channel [open $table w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
foreach fault $faults {
    puts "ERROR: $fault"
}
if {[llength $faults]} {
    fail "slacks of $model that differ from the routed design: [llength $faults]"
}
puts "VIEWS $model agrees with the routed design"
