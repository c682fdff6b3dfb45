source [file join [file dirname [info script]] common.tcl]

open_stage 7_global_place
read_constraints $flow(sdc)

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set functional {cclk fclk rclk}

# DOMAINS
# Each scan flop belongs to the functional clock whose tree reaches it.
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins "$name/CLK"] clocks] { get_name $clock }]
    set own [lmap clock $clocks { expr {$clock in $functional ? $clock : [continue]} }]
    if {[llength $own] != 1} {
        fail "$name has functional clocks {$own}"
    }
    dict set domain $name [lindex $own 0]
    lappend flops $inst
}

# SYNCHRONIZERS
# The stages of one synchronizer bit stay next to each other in a chain, first
# stage first, so that a first stage feeds only its second stage and no chain
# ends on one.
set units [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage([123])(\[[0-9]+\])?\$} $name -> prefix stage bit]} {
        dict set units "$prefix$bit" $stage $inst
    } else {
        dict set units $name 1 $inst
    }
}

# ORDER
# Within a domain the units run in a serpentine over as many columns as there
# are chains, from west to east, so that chain i lies under its scan pins.
set x0 [$core xMin]
set column_width [expr {double([$core dx]) / $flow(chains)}]
set by_domain [dict create]
dict for {key stages} $units {
    set first [dict get $stages [lindex [lsort [dict keys $stages]] 0]]
    foreach {x y} [$first getLocation] {}
    set column [expr {min($flow(chains) - 1, int(($x - $x0) / $column_width))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    set members [lmap stage [lsort [dict keys $stages]] { dict get $stages $stage }]
    dict lappend by_domain [dict get $domain [$first getName]] [list $column $rank $members]
}
foreach clock $functional {
    if {![dict exists $by_domain $clock]} {
        dict set by_domain $clock {}
    }
    puts "SCAN $clock: [llength [dict get $by_domain $clock]] units"
}
# The largest domain goes in the middle, so that no chain spans three domains.
set sizes [lmap clock $functional { list $clock [llength [dict get $by_domain $clock]] }]
set sorted [lsort -integer -decreasing -index 1 $sizes]
set sequence [list [lindex $sorted 1 0] [lindex $sorted 0 0] [lindex $sorted 2 0]]
# The first domain runs east to west, so that it ends where the middle one starts.
set order {}
set boundaries {}
foreach clock $sequence {
    set units_in_order [lsort -integer -index 0 [lsort -real -index 1 [dict get $by_domain $clock]]]
    if {$clock eq [lindex $sequence 0]} {
        set units_in_order [lreverse $units_in_order]
    }
    foreach unit $units_in_order {
        lappend order [lindex $unit 2]
    }
    lappend boundaries [llength $order]
}

# CUTS
# Chains get equal lengths. A cut moves to a domain boundary where that keeps
# the chain within the balance target, so that fewer chains change domain.
set sums {}
set count 0
foreach unit $order {
    incr count [llength $unit]
    lappend sums $count
}
set ideal [expr {double($count) / $flow(chains)}]
set most [expr {$ideal * (1.0 + $flow(chain_balance) / 2.2)}]
set least [expr {$ideal * (1.0 - $flow(chain_balance) / 2.2)}]
set cuts {}
set start 0
for {set index 1} {$index <= [llength $order]} {incr index} {
    if {[llength $cuts] == $flow(chains) - 1} break
    set here [expr {[lindex $sums $index-1] - $start}]
    set target [expr {([llength $cuts] + 1) * $ideal}]
    set boundary_near 0
    foreach boundary $boundaries {
        if {$boundary > $index && [lindex $sums $boundary-1] - $start <= $most} {
            set boundary_near 1
        }
    }
    if {($index in $boundaries && $here >= $least) || ([lindex $sums $index-1] >= $target && !$boundary_near)} {
        lappend cuts $index
        set start [lindex $sums $index-1]
    }
}
lappend cuts [llength $order]

# STITCH
proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $flow(lockup)]
set lockups 0
set chains_file [open $flow(build)/chains.txt w]
puts $chains_file "chain\tposition\tcell\tinstance\tclock"
set from 0
set chain 0
set report {}
foreach cut $cuts {
    set members [concat {*}[lrange $order $from [expr {$cut - 1}]]]
    set previous ""
    set position 0
    set changes 0
    foreach inst $members {
        set name [$inst getName]
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous eq ""} {
            $si connect [port_net $block "scan_in\[$chain\]"]
        } elseif {[dict get $domain [$previous getName]] ne [dict get $domain $name]} {
            # A change of tree goes through a latch that is open while the
            # launching clock is low, so the next register sees the bit for
            # half a period past the launching edge.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
            set link [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
            [$latch findITerm D] connect [net_of $previous QN]
            [$latch findITerm CLK] connect [net_of $previous CLK]
            [$latch findITerm Q] connect $link
            $si connect $link
            foreach {x y} [$previous getLocation] {}
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $chains_file "$chain\t$position\t$flow(lockup)\tscan_lockup_$lockups\t[dict get $domain [$previous getName]]"
            incr position
            incr lockups
            incr changes
        } else {
            $si connect [net_of $previous QN]
        }
        puts $chains_file "$chain\t$position\t[[$inst getMaster] getName]\t[string map {\\ {}} $name]\t[dict get $domain $name]"
        incr position
        set previous $inst
    }
    if {$changes > 1} {
        fail "chain $chain changes domain $changes times"
    }
    if {[string match {*.stage1*} [$previous getName]]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
    }

    # The chain's last output replaces the constant that the netlist gives scan_out.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect [net_of $previous QN]
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    }
    lappend report [list $chain [llength $members] $changes]
    set from $cut
    incr chain
}
close $chains_file
global_connect

set lengths [lmap entry $report { lindex $entry 1 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
foreach entry $report {
    puts "SCAN chain [lindex $entry 0]: [lindex $entry 1] flops, [lindex $entry 2] domain changes"
}
puts "SCAN $chain chains of $shortest to $longest flops, $lockups lockup latches"
if {$chain != $flow(chains)} {
    fail "$chain chains stitched, $flow(chains) wanted"
}
if {$longest > (1.0 + $flow(chain_balance)) * $shortest} {
    fail "chains differ by more than [expr {100 * $flow(chain_balance)}]%"
}

check_supply_pins
save_stage 8_scan_stitch
