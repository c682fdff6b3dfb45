source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow(threads)

proc stage_db {name} {
    return [file join $::flow(build) $name.odb]
}

proc read_libraries {} {
    foreach lib $::flow(libs) {
        read_liberty $lib
    }
}

proc read_lefs {} {
    read_lef $::flow(tech_lef)
    foreach lef $::flow(cell_lefs) {
        read_lef $lef
    }
    read_lef $::flow(macro_lef)
}

proc open_stage {name} {
    read_libraries
    read_db [stage_db $name]
    set_dont_use $::flow(dont_use)
}

proc save_stage {name} {
    file mkdir $::flow(build)
    write_db [stage_db $name]
    puts "saved [stage_db $name]"
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# CONSTRAINTS
# Each query of the constraint files is watched, and a query that finds nothing
# ends the run, because the exception or budget that it feeds would be lost.
proc read_constraints {file} {
    set ::flow(empty_queries) {}
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells all_registers}
    foreach query $queries {
        rename $query ::flow_original_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::flow_original_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::flow(empty_queries) "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::flow_original_$query $query
    }
    if {$status} {
        fail "$file: $message"
    }
    if {[llength $::flow(empty_queries)]} {
        foreach query $::flow(empty_queries) {
            puts "ERROR: $file: $query matches nothing"
        }
        fail "$file has constraints that match nothing"
    }
    source $::flow(platform)/setRC.tcl
}

# Clock ports of the other mode (sclk in functional operation) carry no delay
# and are passed over.
proc check_constrained {report {clock_ports {}}} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set faults {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name] || $name in $clock_ports} continue
        lappend faults $name
    }
    if {[llength $faults]} {
        puts [join $lines "\n"]
        fail "check_setup is not clean, see $report"
    }
    puts "check_setup clean"
}

# SUPPLY
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                if {$open < 20} {
                    puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no [$iterm getSigType] net"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
    puts "every supply pin is connected"
}

# MACROS
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lsearch -all -inline -exact -index 1 \
        [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
    set macros [lmap pair $macros { lindex $pair 0 }]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {x y} [$macro getOrigin] {}
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "ERROR: $fault"
        }
        fail "[llength $faults] macro placement faults"
    }
    puts "[llength $macros] macros placed legally"
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::flow(macro)} {
            lappend found $inst
        }
    }
    set named [lmap inst $found { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

# MACRO ROW
# Macros stand in one row above the ingress pins, macro k over ingress bytes 8k
# to 8k+7. Pairs are mirrored (MY then R0) so that both pin edges face one
# channel, and the pairs stand back to back. The channel holds the hold buffers
# of both macros' inputs; the band below the row holds the ingress logic.
proc macro_row {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set macros [macro_insts]
    set master [[lindex $macros 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set site [microns [[[lindex [$db getLibs] 0] findSite $::flow(site)] getWidth]]

    set inputs 0
    foreach iterm [[lindex $macros 0] getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        incr inputs
    }
    set buffer [$db findMaster $::flow(hold_buffer)]
    set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
    set buffers [expr {2 * $inputs * $::flow(hold_buffers_per_pin)}]
    set rows_needed [expr {$buffers * $buffer_area / ($height * $::flow(channel_density))}]
    set gap [expr {max($rows_needed + 2 * $::flow(macro_halo), $::flow(channel_min))}]
    set gap [expr {[snap_up [expr {$width + $gap}] $site] - $width}]
    set pair_pitch [snap_up [expr {2 * $width + $gap}] $site]

    set ingress_area 0.0
    foreach inst [$block getInsts] {
        if {[string match $::flow(ingress_instances) [$inst getName]]} {
            set m [$inst getMaster]
            set ingress_area [expr {$ingress_area + [microns [$m getWidth]] * [microns [$m getHeight]]}]
        }
    }
    set row_width [expr {4 * $pair_pitch}]
    set band [expr {$ingress_area / ($row_width * $::flow(ingress_band_density))}]
    set band [expr {max($band, $::flow(ingress_band_min))}]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set y [snap_up [expr {$y0 + $band + $::flow(macro_halo)}] $::flow(macro_grid_y)]

    set places {}
    for {set k 0} {$k < [llength $macros]} {incr k} {
        set pair [expr {$k / 2}]
        set left [expr {$x0 + $pair * $pair_pitch}]
        if {$k % 2 == 0} {
            set x $left
            set orient MY
            set pins_from $left
            set pins_to [expr {$left + $width + $gap / 2.0}]
        } else {
            set x [expr {$left + $width + $gap}]
            set orient R0
            set pins_from [expr {$left + $width + $gap / 2.0}]
            set pins_to [expr {$x + $width}]
        }
        lappend places [dict create inst [lindex $macros $k] x $x y $y orient $orient \
            pins_from $pins_from pins_to $pins_to]
    }
    return [dict create width $width height $height inputs $inputs buffers $buffers \
        gap $gap pair_pitch $pair_pitch ingress_area $ingress_area band $band \
        y $y x_end [expr {$x0 + $row_width}] places $places]
}

# TIMING REPORTS
# Slacks of setup and hold, the worst paths in full, and a table of the worst
# paths with their logic depth (cells between the two registers).
proc timing_reports {mode} {
    set dir $::flow(build)/reports
    file mkdir $dir
    set count $::flow(report_paths)
    set ends [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
    set rows {}
    foreach end $ends {
        set pins [[$end path] pins]
        set cells [lsort -unique [lmap pin $pins {
            expr {[$pin is_top_level_port] ? [continue] : [get_full_name [$pin instance]]}
        }]]
        set depth [expr {max(0, [llength $cells] - 2)}]
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        lappend rows [list [expr {[$end slack] * 1e12}] [get_full_name [$end startpoint]] \
            [get_full_name [$end endpoint]] $depth $clock]
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    set channel [open $dir/${mode}_summary.txt w]
    puts $channel "mode $mode"
    puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
    puts $channel "hold_tns_ps [format %.1f [total_negative_slack -min]]"
    puts $channel ""
    puts $channel [format "%9s %5s %-6s %-60s %s" slack_ps depth clock startpoint endpoint]
    foreach row $rows {
        lassign $row slack start finish depth clock
        puts $channel [format "%9.1f %5d %-6s %-60s %s" $slack $depth $clock $start $finish]
    }
    close $channel
    report_checks -path_delay max -group_path_count $count -sort_by_slack -fields {fanout cap slew} \
        -digits 1 > $dir/${mode}_paths.txt
    report_checks -path_delay min -group_path_count $count -sort_by_slack -digits 1 > $dir/${mode}_hold_paths.txt
    puts "TIMING $mode: setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
}
