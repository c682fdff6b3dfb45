source [file join [file dirname [info script]] common.tcl]

# The mix beside each control unit follows the functions of the unit's own
# logic in the synthesized netlist: the cells in the fan-in of its registers,
# back to the nearest register, macro or port.
read_libraries
read_lefs
read_verilog $flow(netlist)
link_design $flow(top)
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

# LOGIC OF EACH UNIT
proc cone {registers} {
    set seen [dict create]
    set nets {}
    foreach register $registers {
        foreach iterm [$register getITerms] {
            if {[$iterm isInputSignal] && ![$iterm isClocked]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] [function_of [$master getName]]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# SPARE MASTERS
# Each function maps to its narrowest regular-threshold master that the flow
# may use.
proc allowed {name} {
    foreach pattern $::flow(dont_use) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

set spare_master [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![string match *_ASAP7_75t_R $name] || ![allowed $name]} continue
        if {[$master getType] ne "CORE"} continue
        set function [function_of $name]
        if {![dict exists $spare_master $function] ||
            [$master getWidth] < [[[ord::get_db] findMaster [dict get $spare_master $function]] getWidth]} {
            dict set spare_master $function $name
        }
    }
}

# EXTRAS
# A unit cluster holds the base set, two more flops and spares(unit_gates)
# gates shared out by the unit's own functions (largest remainder). Buffers,
# inverters, hold buffers, ties and clock gates are left out of the shares.
set skipped {BUF INV HB1 HB2 HB3 HB4 TIEHI TIELO ICG}
set channel [open $dir/spare_mix.tsv w]
puts $channel [join {unit function cells share master extra} \t]
dict for {unit registers} [unit_registers $block] {
    set counts [dict create]
    foreach function [cone $registers] {
        dict incr counts $function
    }
    set total 0
    dict for {function count} $counts {
        if {$function ni $skipped && [dict exists $spare_master $function]} {
            incr total $count
        }
    }
    if {!$total} {
        fail "control unit $unit has no logic in its fan-in"
    }
    set shares {}
    dict for {function count} $counts {
        if {$function in $skipped || ![dict exists $spare_master $function]} continue
        set exact [expr {double($spares(unit_gates)) * $count / $total}]
        lappend shares [list $function $count [expr {int($exact)}] [expr {$exact - int($exact)}]]
    }
    set given [tcl::mathop::+ 0 {*}[lmap share $shares { lindex $share 2 }]]
    set shares [lsort -real -decreasing -index 3 [lsort -dictionary -index 0 $shares]]
    for {set index 0} {$given < $spares(unit_gates)} {incr index} {
        lset shares $index 2 [expr {[lindex $shares $index 2] + 1}]
        incr given
    }
    foreach share [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $shares]] {
        lassign $share function count extra
        puts $channel [join [list $unit $function $count [format %.3f [expr {double($count) / $total}]] \
            [dict get $spare_master $function] $extra] \t]
    }
    puts "MIX $unit: [llength $registers] registers, $total gates in the fan-in"
}
close $channel
puts "MIX written to $dir/spare_mix.tsv"
