# SCAN CHAIN TRACE
# A chain is followed from its scan_in port through the SI pins and lockup
# latches to its scan_out port. Buffers and inverters in between are passed
# through, because timing repair may put an inverter pair on a chain link.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found $inst
        } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# The scan flops and lockup latches of chain i in order, and the fault that
# stopped the trace, or "" for a chain that reaches scan_out[i].
proc trace_chain {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [list {} "scan_in\[$chain\] is missing or drives nothing"]
    }
    set net [$port getNet]
    set members {}
    set seen [dict create]
    set flops 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set how [expr {[llength $loads] ? "forks" : "breaks"}]
            return [list $members "chain $chain $how after $flops flops"]
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                return [list $members "chain $chain reaches [$load getName] after $flops flops"]
            }
            return [list $members ""]
        }
        set name [$load getName]
        if {[dict exists $seen $name]} {
            return [list $members "chain $chain meets $name a second time"]
        }
        dict set seen $name 1
        lappend members $load
        if {[string match SDFH* [[$load getMaster] getName]]} {
            incr flops
            set net [[$load findITerm QN] getNet]
        } else {
            set net [[$load findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            return [list $members "chain $chain ends open at $name"]
        }
    }
}

# Number of scan flops among the members of a chain.
proc chain_flops {members} {
    set flops 0
    foreach inst $members {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    return $flops
}
