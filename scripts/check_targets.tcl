source flow/common.tcl
source flow/spares/settings.tcl

# REPORTS
set dir $flow(build)/reports
file mkdir $dir
set case ""
if {[info exists ::env(CHECK_CASE)]} {
    set case [file rootname [file tail $::env(CHECK_CASE)]]
}
set report [expr {$case eq "" ? "$dir/targets.txt" : "$dir/targets_$case.txt"}]
set hold_report [expr {$case eq "" ? "$dir/hold_buffers.txt" : "$dir/targets_${case}_hold_buffers.txt"}]
file delete $report $hold_report
set routed_db [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : [stage_db 14_finish]}]
foreach db [list [stage_db 6_scan_swap] $routed_db] {
    if {![file exists $db]} {
        fail "$db is missing"
    }
}

# A case script puts a fault into the database that it names, before anything
# is measured on it.
proc apply_case {stage} {
    if {[info exists ::env(CHECK_CASE)]} {
        set ::case_stage $stage
        uplevel #0 [list source $::env(CHECK_CASE)]
    }
}

set lines {}
set misses {}
proc target {name value limit} {
    if {[llength $limit] == 2} {
        set pass [expr {$value >= [lindex $limit 0] && $value <= [lindex $limit 1]}]
        set shown [join $limit ..]
    } else {
        set pass [expr {$value <= $limit}]
        set shown "<=$limit"
    }
    set verdict [expr {$pass ? "pass" : "fail"}]
    lappend ::lines [format "%-34s %10s %14s %s" $name $value $shown $verdict]
    puts "TARGET $name $value $shown $verdict"
    return $pass
}
proc miss {message} {
    lappend ::misses $message
    puts "ERROR: $message"
}

# STARTING UTILIZATION
# Cells after the scan swap and macros over the core, counted as the floorplan
# check counts them. The specification gives 53% in whole percent, so the
# figure must round to it. Snapping the core height to the row grid alone moves
# it by less than 0.2 of a point.
read_db [stage_db 6_scan_swap]
apply_case 6_scan_swap
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $inst]}]
    } elseif {![is_physical_only [$master getName]]} {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$cell_area == 0 || $core_area == 0} {
    fail "6_scan_swap has no cells or no core"
}
set utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]
if {![target starting_utilization $utilization {0.525 0.535}]} {
    miss "starting utilization $utilization is not 53% (cells [format %.1f $cell_area] um2,\
        macros [format %.1f $macro_area] um2, core [format %.1f $core_area] um2)"
}
ord::clear

# ROUTED DESIGN
# The flow's constraints time the hold buffers, as in the repair that placed
# them. The clock figures come from the sign-off modes, whose port budgets are
# read against the ideal clock, because they move no clock arrival. Extraction
# comes last, since a scene defined after it times without wires. The routed
# database is read as in open_corners, but from TARGETS_DB where that is set.
lassign $flow(corners) slow fast
define_corners $slow $fast
foreach lib $flow(libs) {
    read_liberty -corner $slow $lib
}
foreach lib $flow(hold_libs) {
    read_liberty -corner $fast $lib
}
read_db $routed_db
set_dont_use $flow(dont_use)
apply_case 14_finish
set_mode flow
read_constraints_with_tree
set ::clock_tree_built 0
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$slow -mode $mode -liberty $flow(libs)
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing

# SPARES
# Spare cells and their ties are found by name. They stay out of the cells
# under the SLVT and hold-buffer shares, and a spare flop belongs on no chain.
set block [ord::get_db_block]
set spare_names [dict create]
set spare_cells 0
set spare_area 0.0
set spare_slvt 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $spares(prefix)* $name] && ![string match $spares(tie_prefix)* $name]} continue
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_physical_only $master]} continue
    dict set spare_names [$inst getName] 1
    incr spare_cells
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr spare_slvt
    }
}
puts "SPARES $spare_cells spare and tie cells, [format %.2f $spare_area] um2"

# Both shares with and without the spares, on one line each.
proc share_line {name without with} {
    set line [format "%-34s %10s %s" ${name}_spares $without "without spares, $with with spares"]
    lappend ::lines $line
    puts "SHARE $line"
}

# CELLS
set tally [cell_tally]
dict with tally {}
set share_with_spares [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]
set hold_share_with_spares [format %.4f [expr {$area > 0 ? $hold_area / $area : 0}]]
set cells [expr {$cells - $spare_cells}]
set area [expr {$area - $spare_area}]
set slvt [expr {$slvt - $spare_slvt}]
if {!$cells} {
    fail "$routed_db has no standard cells"
}
set share [format %.4f [expr {double($slvt) / $cells}]]
if {![target slvt_share $share $flow(slvt_limit)]} {
    miss "SLVT cells are $slvt of $cells, over [expr {round(100 * $flow(slvt_limit))}]% of the cells"
}
share_line slvt_share $share $share_with_spares

# HOLD BUFFERS
set_mode flow
set causes [hold_buffer_causes $fast]
set budget [expr {$flow(hold_budget) * $area}]
set channel [open $hold_report w]
puts $channel [format "%-16s %6s %10s %7s" cause count area_um2 share]
foreach cause {domain_crossing macro_pin scan_path other} {
    set figures [dict get $causes $cause]
    puts $channel [format "%-16s %6d %10.2f %6.2f%%" $cause [dict get $figures count] [dict get $figures area] \
        [expr {100 * [dict get $figures area] / $area}]]
}
puts $channel [format "%-16s %6d %10.2f %6.2f%%" total $hold_count $hold_area [expr {100 * $hold_area / $area}]]
puts $channel [format "%-16s %6d %10.2f" standard_cells $cells $area]
if {$spare_cells} {
    puts $channel [format "%-16s %6d %10.2f" spare_cells $spare_cells $spare_area]
}
puts $channel [format "%-16s %6s %10.2f %6.2f%%" budget "" $budget [expr {100 * $flow(hold_budget)}]]
puts $channel ""
puts $channel "other, by the port interface or unit of the worst hold path"
dict for {user figures} [lsort -stride 2 -index 0 [dict get $causes other served]] {
    puts $channel [format "  %-22s %6d %10.2f" $user [dict get $figures count] [dict get $figures area]]
}
close $channel
if {![target hold_buffer_area_um2 [format %.2f $hold_area] [format %.2f $budget]]} {
    miss "hold buffers take [format %.2f $hold_area] um2, over [expr {round(100 * $flow(hold_budget))}]% of\
        [format %.2f $area] um2 of standard cells"
}
share_line hold_buffer_share [format %.4f [expr {$hold_area / $area}]] $hold_share_with_spares

# CLOCK SINKS
# Every register, macro clock pin and clock gate that the clock reaches, with
# the arrival of its rising edge at the slow corner. The arrival lies midway
# between the early and the late derate, which is the tree's own delay. The
# timer counts a macro's write clock pin as no register, so macro pins are
# collected by instance.
set gates_and_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates_and_macros [$inst getName]
    }
}

proc sink_arrivals {clock scene} {
    set pins [all_registers -clock $clock -clock_pins]
    foreach name $::gates_and_macros {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
            if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
                lappend pins $pin
            }
        }
    }
    set arrivals [dict create]
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time eq ""} {
            fail "$clock has no rising edge at [get_full_name $pin]"
        }
        set kind leaf
        if {[string match ICG* [get_property [$pin instance] ref_name]]} {
            set kind gate
        }
        dict set arrivals [get_full_name $pin] [list $kind $time]
    }
    if {![dict size $arrivals]} {
        fail "$clock reaches no register, clock gate or macro"
    }
    return $arrivals
}

# Skew is taken over the leaves of the tree, the registers and macro pins. A
# clock gate stands inside the tree ahead of its own registers, so its earlier
# arrival is by design. Sign-off's setup and hold checks time its enable.
proc clock_targets {name arrivals} {
    set leaves {}
    set gates {}
    dict for {pin entry} $arrivals {
        lassign $entry kind time
        lappend [expr {$kind eq "gate" ? "gates" : "leaves"}] $time
    }
    if {![llength $leaves]} {
        fail "$name reaches no register or macro"
    }
    set least [tcl::mathfunc::min {*}$leaves]
    set most [tcl::mathfunc::max {*}$leaves]
    set skew [format %.1f [expr {$most - $least}]]
    puts [format "CLOCK %s: %d registers and macro pins at %.1f to %.1f ps, %d clock gates" \
        $name [llength $leaves] $least $most [llength $gates]]
    if {![target ${name}_insertion_ps [format %.1f $most] $::flow(insertion_limit)]} {
        miss [format "%s insertion %.1f ps is over %s ps" $name $most $::flow(insertion_limit)]
    }
    if {![target ${name}_skew_ps $skew $::flow(skew_limit)]} {
        miss "$name skew $skew ps is over $::flow(skew_limit) ps"
    }
    if {[llength $gates]} {
        set latest [tcl::mathfunc::max {*}$gates]
        puts [format "CLOCK %s: clock gates at %.1f to %.1f ps" $name [tcl::mathfunc::min {*}$gates] $latest]
        if {![target ${name}_gate_insertion_ps [format %.1f $latest] $::flow(insertion_limit)]} {
            miss [format "%s insertion at a clock gate %.1f ps is over %s ps" $name $latest $::flow(insertion_limit)]
        }
    }
}

set_mode func
set tree_of [dict create]
foreach clock $flow(functional_clocks) {
    set arrivals [sink_arrivals $clock func_$slow]
    foreach pin [dict keys $arrivals] {
        dict set tree_of $pin $clock
    }
    clock_targets func_$clock $arrivals
}

# In shift every sink of the three trees must see sclk.
set_mode shift
set arrivals [sink_arrivals sclk shift_$slow]
set by_tree [dict create]
dict for {pin entry} $arrivals {
    if {![dict exists $tree_of $pin]} {
        fail "$pin sees sclk in shift but no functional clock"
    }
    dict set by_tree [dict get $tree_of $pin] $pin $entry
}
foreach pin [dict keys $tree_of] {
    if {![dict exists $arrivals $pin]} {
        fail "$pin sees no sclk in shift"
    }
}
foreach clock $flow(functional_clocks) {
    clock_targets shift_${clock}_tree [dict get $by_tree $clock]
}
clock_targets shift_sclk $arrivals

# SCAN CHAINS
source [file join [file dirname [info script]] scan_chain.tcl]
set on_chain [dict create]
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    lassign [trace_chain $block $chain] members problem
    if {[string match "scan_in*" $problem]} {
        fail $problem
    }
    if {$problem ne ""} {
        incr chain_faults
        miss $problem
    }
    foreach inst $members {
        dict set on_chain [$inst getName] $chain
    }
    set flops [chain_flops $members]
    puts "CHAIN $chain: $flops flops"
    lappend lengths $flops
}
target chain_faults $chain_faults 0

set off_chain {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        if {[dict exists $spare_names [$inst getName]]} {
            incr spare_flops
        } else {
            lappend off_chain [$inst getName]
        }
    }
}
puts "SPARES $spare_flops spare flops on no chain, left out of the count"
if {![target scan_flops_off_chain [llength $off_chain] 0]} {
    miss "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {!$shortest} {
    miss "a chain holds no flop, so the chain balance cannot be measured"
} else {
    set balance [format %.4f [expr {double($longest - $shortest) / $shortest}]]
    if {![target chain_balance $balance $flow(chain_balance)]} {
        miss "chains of $shortest to $longest flops differ by more than [expr {round(100 * $flow(chain_balance))}]%"
    }
}

# STANDARD-CELL POWER
# Release 4.0's target: the sign-off's workload power less the macros', from
# its report. A miss that signoff/pending lists by the figure's name stays
# open without failing the check, and a listed figure that is met fails, so
# that the row is removed.
if {[info exists ::env(CELL_POWER_LIMIT)]} {
    set power_report $::env(CELL_POWER_REPORT)
    if {![file exists $power_report]} {
        fail "no sign-off report $power_report"
    }
    set handle [open $power_report]
    set text [read $handle]
    close $handle
    foreach name {power_mw macro_power_mw} {
        if {![regexp "\"$name\": *(\[-0-9.eE+\]+)" $text -> figure($name)]} {
            fail "$power_report has no figure $name"
        }
    }
    set cell_power [format %.3f [expr {$figure(power_mw) - $figure(macro_power_mw)}]]
    set pending {}
    if {[file exists $::env(PENDING_FILE)]} {
        set handle [open $::env(PENDING_FILE)]
        foreach row [split [read $handle] "\n"] {
            lappend pending [lindex $row 0]
        }
        close $handle
    }
    set listed [expr {"standard_cell_power_mw" in $pending}]
    set met [target standard_cell_power_mw $cell_power $::env(CELL_POWER_LIMIT)]
    if {$met && $listed} {
        miss "standard_cell_power_mw is met at $cell_power mW but still listed in $::env(PENDING_FILE)"
    } elseif {!$met && !$listed} {
        miss "standard-cell power $cell_power mW is over $::env(CELL_POWER_LIMIT) mW"
    } elseif {!$met} {
        lset lines end "[lindex $lines end] (pending)"
    }
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
if {[llength $misses]} {
    fail "[llength $misses] targets missed, see $report"
}
puts "check_targets: every target met"
