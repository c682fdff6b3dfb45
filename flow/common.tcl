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

# WIRES
# Runs the script on each shape of a wire, with the shape in the first
# variable and, for a via shape, its via in the second (a tech via, else the
# block's own), which is NULL on a segment.
proc foreach_wire_shape {shape_var via_var wire script} {
    upvar 1 $shape_var shape $via_var via
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set via NULL
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
        }
        set code [catch {uplevel 1 $script} result options]
        if {$code == 3} break
        if {$code != 0 && $code != 4} {
            dict incr options -level
            return -options $options $result
        }
    }
}

# DEF FILES
# Entries of a section of a DEF's lines, as a dict of name and lines. The
# file is named only in the message.
proc section_entries {lines section file} {
    set entries [dict create]
    set inside 0
    set name ""
    foreach line $lines {
        if {[regexp "^$section \[0-9\]+ ;" $line]} {
            set inside 1
            continue
        }
        if {$line eq "END $section"} break
        if {!$inside} continue
        if {[regexp {^\s*- (\S+)} $line -> found]} {
            set name $found
        }
        if {$name ne ""} {
            dict lappend entries $name $line
        }
        if {[string match "*;" [string trimright $line]]} {
            set name ""
        }
    }
    if {!$inside} {
        fail "$file has no $section section"
    }
    return $entries
}

# DONT TOUCH
# A DEF keeps no dont_touch marks, so a stage that hands its layout on as a
# DEF lists them for the finish stage.
proc write_dont_touch {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $channel "inst [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $channel "net [$net getName]"
        }
    }
    close $channel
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

# A copy of a mode's constraints without the port drivers, for the views and
# their check, because the top times its own drivers into the pins.
proc sdc_without_drivers {mode file} {
    set channel [open constraints/$mode.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $file w]
    foreach line $lines {
        if {[string match "set_driving_cell *" [string trim $line]]} continue
        puts $channel $line
    }
    close $channel
    return $file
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
    # The macros' obstructions on M1 to M3 cover their whole outline, so pairs
    # that stand back to back keep a space of their own. Snapping alone left
    # 10 nm between them, under the metal spacing rule.
    set pair_grid [expr {$::flow(macro_pair_grid) > 0 ? $::flow(macro_pair_grid) : $site}]
    set pair_pitch [snap_up [expr {2 * $width + $gap + $::flow(macro_back_space)}] $pair_grid]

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

# TWO CORNERS
proc open_corners {name} {
    lassign $::flow(corners) slow fast
    define_corners $slow $fast
    foreach lib $::flow(libs) {
        read_liberty -corner $slow $lib
    }
    foreach lib $::flow(hold_libs) {
        read_liberty -corner $fast $lib
    }
    read_db [stage_db $name]
    set_dont_use $::flow(dont_use)
}

# Once the tree stands the constraints are read again, so that the port budgets
# count from the mean clock arrival at the registers.
# The port delays of an earlier read go first, because the test ports take
# theirs with -add_delay and would keep the delay from before the tree.
proc read_constraints_with_tree {} {
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    set ::clock_tree_built 1
    read_constraints $::flow(sdc)
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
    set_wire_rc -clock -layer $::flow(clock_wire_layer)
}

# CLOCK ARRIVALS
# Arrival of the clock's rising edge at a pin, midway between early and late.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the clock's registers; clock gates and macros are no sinks.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master] || $master eq $::flow(macro)} continue
        lappend pins $pin
    }
    return $pins
}

# Insertion (mean, least, most) and skew of a clock at one corner, in ps.
proc clock_figures {clock scene} {
    set times {}
    foreach pin [register_clock_pins $clock] {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [dict create count 0 mean 0 least 0 most 0 skew 0]
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    return [dict create count [llength $times] mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        least $least most $most skew [expr {$most - $least}]]
}

# CELLS
proc is_physical_only {master} {
    return [expr {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]}]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells, their area, SLVT cells and the named hold buffers.
proc cell_tally {} {
    set tally [dict create cells 0 area 0.0 slvt 0 hold_count 0 hold_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [is_physical_only $master]} continue
        dict incr tally cells
        dict set tally area [expr {[dict get $tally area] + [cell_area $inst]}]
        if {[string match *_ASAP7_75t_SL $master]} {
            dict incr tally slvt
        }
        if {$master in $::flow(hold_cells)} {
            dict incr tally hold_count
            dict set tally hold_area [expr {[dict get $tally hold_area] + [cell_area $inst]}]
        }
    }
    return $tally
}

# HOLD BUFFERS
# Loads behind a chain of buffers.
proc loads_behind {inst} {
    set loads {}
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match HB* $master] || [string match BUF* $master]} {
            lappend loads {*}[loads_behind $load]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

# The functional clock of a register pin, or "port".
proc functional_domain {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set found {}
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
        foreach clock [get_property $clock_pin clocks] {
            if {[get_name $clock] in $::flow(functional_clocks)} {
                lappend found [get_name $clock]
            }
        }
    }
    return [lsort -unique $found]
}

# The interface of a port, or the unit of a cell pin.
proc served_by {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        foreach {pattern interface} {
            ing_* ingress egr_ready egr_ready egr_* egress ring_in_* ring_in ring_node_id* ring_in ring_out_* ring_out
        } {
            if {[string match $pattern $name]} {
                return "$interface port"
            }
        }
        return "$name port"
    }
    return [lindex [split [get_full_name [$pin instance]] .] 0]
}

# Each hold buffer gets one cause, in this order: a macro input among its loads,
# a scan input or scan port on its worst hold path, functional clocks that
# differ at the two ends of that path, and else other. A buffer of the cause
# other is also counted under the port interface of its worst hold path, or
# else under the unit of the path's end.
proc hold_buffer_causes {scene} {
    set causes [dict create]
    foreach cause {macro_pin scan_path domain_crossing other} {
        dict set causes $cause [dict create count 0 area 0.0]
    }
    set served [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::flow(hold_cells)} continue
        set cause other
        set loads [loads_behind $inst]
        foreach load $loads {
            if {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock]} {
                set cause macro_pin
            }
        }
        if {$cause eq "other"} {
            foreach load $loads {
                if {([string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI") ||
                    ([string match *dbBTerm* $load] && [string match scan_out* [$load getName]])} {
                    set cause scan_path
                }
            }
        }
        set user "no hold path"
        if {$cause eq "other"} {
            set ends [find_timing_paths -path_delay min -scene $scene -group_path_count 1 \
                -through [get_pins [$inst getName]/Y]]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                set start [get_property $end startpoint]
                set finish [get_property $end endpoint]
                if {[string match scan_in* [get_full_name $start]] || [string match */SI [get_full_name $finish]]} {
                    set cause scan_path
                } else {
                    set from [functional_domain $start]
                    set to [functional_domain $finish]
                    if {$from ne "port" && $to ne "port" && $from ne $to} {
                        set cause domain_crossing
                    }
                }
                set user [served_by [expr {[$start is_top_level_port] ? $start : $finish}]]
            }
        }
        dict with causes $cause {
            incr count
            set area [expr {$area + [cell_area $inst]}]
        }
        if {$cause eq "other"} {
            if {![dict exists $served $user]} {
                dict set served $user [dict create count 0 area 0.0]
            }
            dict with served $user {
                incr count
                set area [expr {$area + [cell_area $inst]}]
            }
        }
    }
    dict set causes other served $served
    return $causes
}

# STAGE FIGURES
# One file of figures for each stage from the clock tree on: timing at both
# corners, each tree, the cells and the hold buffers. Figures that the stage
# measured itself (overflow, router violations) come in extra.
proc stage_figures {stage {extra {}}} {
    lassign $::flow(corners) slow fast
    set dir $::flow(build)/reports
    file mkdir $dir
    set lines {}
    lappend lines [list setup_wns_${slow}_ps [format %.1f [worst_slack -max -scene $slow]]]
    lappend lines [list setup_tns_${slow}_ps [format %.1f [total_negative_slack -max -scene $slow]]]
    lappend lines [list hold_wns_${fast}_ps [format %.1f [worst_slack -min -scene $fast]]]
    lappend lines [list hold_tns_${fast}_ps [format %.1f [total_negative_slack -min -scene $fast]]]
    lappend lines [list hold_wns_${slow}_ps [format %.1f [worst_slack -min -scene $slow]]]

    # With scan_mode free, its input delay reaches the tree through the root
    # muxes and spoils the late sclk arrivals, so sclk is measured with
    # scan_mode held at 1, as in shift.
    foreach clock [concat $::flow(functional_clocks) sclk] {
        if {$clock eq "sclk"} {
            set_case_analysis 1 [get_ports scan_mode]
        }
        set figures [clock_figures $clock $slow]
        foreach key {mean least most skew} {
            lappend lines [list ${clock}_insertion_${key}_${slow}_ps [format %.1f [dict get $figures $key]]]
        }
    }
    unset_case_analysis [get_ports scan_mode]

    set tally [cell_tally]
    dict with tally {}
    lappend lines [list standard_cells $cells]
    lappend lines [list standard_cell_area_um2 [format %.2f $area]]
    lappend lines [list slvt_cells $slvt]
    lappend lines [list slvt_share [format %.4f [expr {double($slvt) / $cells}]]]
    lappend lines [list hold_buffers $hold_count]
    lappend lines [list hold_buffer_area_um2 [format %.2f $hold_area]]
    lappend lines [list hold_buffer_share [format %.4f [expr {$hold_area / $area}]]]
    lappend lines [list hold_buffer_budget_um2 [format %.2f [expr {$::flow(hold_budget) * $area}]]]
    if {$hold_count} {
        dict for {cause figures} [hold_buffer_causes $fast] {
            lappend lines [list hold_buffers_$cause [dict get $figures count]]
            lappend lines [list hold_buffer_area_${cause}_um2 [format %.2f [dict get $figures area]]]
        }
    }
    foreach {key value} $extra {
        lappend lines [list $key $value]
    }

    # TARGETS
    set figures [dict create {*}[concat {*}$lines]]
    foreach clock $::flow(functional_clocks) {
        if {[dict get $figures ${clock}_insertion_mean_${slow}_ps] > $::flow(insertion_limit)} {
            puts "WARNING: $stage: $clock insertion is over $::flow(insertion_limit) ps"
        }
        if {[dict get $figures ${clock}_insertion_skew_${slow}_ps] > $::flow(skew_limit)} {
            puts "WARNING: $stage: $clock skew is over $::flow(skew_limit) ps"
        }
    }
    if {$slvt > $::flow(slvt_limit) * $cells} {
        puts "WARNING: $stage: SLVT cells are over [expr {100 * $::flow(slvt_limit)}]% of the cells"
    }
    if {$hold_area > $::flow(hold_budget) * $area} {
        puts "WARNING: $stage: hold buffers are over [expr {100 * $::flow(hold_budget)}]% of the cell area"
    }

    set channel [open $dir/$stage.txt w]
    foreach line $lines {
        puts $channel [format "%-36s %s" {*}$line]
        puts "FIGURE $stage [format "%-36s %s" {*}$line]"
    }
    close $channel
    report_checks -path_delay max -scene $slow -group_path_count 10 -digits 1 -fields {slew cap fanout} > $dir/${stage}_setup_paths.txt
    report_checks -path_delay min -scene $fast -group_path_count 10 -digits 1 > $dir/${stage}_hold_paths.txt
}
