source [file join [file dirname [info script]] common.tcl]

open_stage 5_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    fail "scan_en drives nothing"
}

# SWAP
# The database cannot swap masters with more pins, so each flop is removed and
# its scan twin made under the same name, on the same nets. SE goes to scan_en
# now. Until the chains are stitched after placement, SI takes the flop's own
# output, so that no input is left open.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {flop twin} $flow(scan_twin) {
        if {![string match ${flop}_* $master]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [string map [list $flop $twin] $master]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        [$scan findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
}
global_connect

# Every register must now have a scan twin in place.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    fail "[llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
puts "SCAN $swapped flops swapped for scan flops"

check_supply_pins
save_stage 6_scan_swap
