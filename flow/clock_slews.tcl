source [file join [file dirname [info script]] common.tcl]

# Three sessions run side by side, so each takes half of the flow's threads.
set_thread_count [expr {$flow(threads) / 2}]

# The slew at every pin of the clock nets, on the final DEF and the sign-off
# run's parasitics, one mode and corner a session. Clock pins of registers,
# clock gates, latches and macros are held to the sign-off's limit for ASAP7
# clock pins, which it checks at TT only, at every corner; the inputs of the
# tree's buffers and root muxes are reported beside them, and held to the
# same limit where SLEW_TREE is 1.
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set spef $::env(SLEW_SPEF)
set limit 60.0
set case ""
if {[info exists ::env(CHECK_CASE)]} {
    set case _[file rootname [file tail $::env(CHECK_CASE)]]
}
set dir $flow(build)/reports
file mkdir $dir
set report $dir/clock_slews_${mode}_${corner}${case}.txt
file delete $report

if {![dict exists {ss 1 tt 1 ff 1} $corner] || ![dict exists {func 1 shift 1} $mode]} {
    fail "mode $mode or corner $corner is unknown"
}
if {![file exists $spef]} {
    fail "no parasitics $spef"
}
set libs [dict get [list ss $flow(libs) tt $flow(typical_libs) ff $flow(hold_libs)] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_lefs
read_def $flow(build)/final.def
if {$case ne ""} {
    source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# PINS
set tree_cells {BUF* INV* AO22*}
set figures [dict create sink [dict create count 0 worst 0.0 at "" over 0] tree [dict create count 0 worst 0.0 at "" over 0]]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
            fail "[$iterm getName] is not known to the timer"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [$iterm getName]"
        }
        set master [[[$iterm getInst] getMaster] getName]
        set kind sink
        foreach pattern $tree_cells {
            if {[string match $pattern $master]} {
                set kind tree
            }
        }
        dict with figures $kind {
            incr count
            if {$slew > $worst} {
                set worst $slew
                set at [$iterm getName]
            }
            if {$slew > $limit} {
                incr over
            }
        }
    }
}
if {![dict get $figures sink count]} {
    fail "no clock pin on a clock net"
}

set channel [open $report w]
foreach kind {sink tree} {
    dict with figures $kind {
        puts $channel [format "%-5s %-5s %-5s %6d pins, worst %5.1f ps at %s, %d over %.0f ps" \
            $mode $corner $kind $count $worst $at $over $limit]
    }
}
close $channel
set held {sink}
if {[info exists ::env(SLEW_TREE)] && $::env(SLEW_TREE)} {
    lappend held tree
}
set names {sink "clock pins" tree "tree buffer inputs"}
set faults 0
foreach kind $held {
    dict with figures $kind {
        if {$over} {
            puts "ERROR: $mode $corner: $over [dict get $names $kind] over $limit ps, worst [format %.1f $worst] ps at $at"
            incr faults
        }
    }
}
if {$faults} {
    fail "$mode $corner: clock slew over $limit ps"
}
puts "CLOCK SLEWS $mode $corner written to $report"
