source [file join [file dirname [info script]] common.tcl]

set dir $flow(build)/reports
file mkdir $dir

# SPLICE
# The tie nets' entries of the placed DEF, still unrouted, are replaced by
# their routed entries from the scratch session, and any via that the router
# defined there is added. Every other line of the placed DEF stays as it is.
proc read_lines {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Entries of a DEF section, as a dict of name and lines.
proc section_entries {lines section} {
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
    return $entries
}

set placed [read_lines $flow(build)/spares_placed.def]
set routed [read_lines $flow(build)/spares_tie_routes.def]
set routed_nets [section_entries $routed NETS]
set placed_vias [section_entries $placed VIAS]
set routed_vias [section_entries $routed VIAS]

set new_vias {}
dict for {name lines} $routed_vias {
    if {![dict exists $placed_vias $name]} {
        lappend new_vias {*}$lines
    }
}

set spliced {}
set section ""
set skipping 0
set tie_nets 0
foreach line $placed {
    if {[regexp {^(VIAS|NETS) ([0-9]+) ;} $line -> section count]} {
        if {$section eq "VIAS"} {
            set count [expr {$count + [llength [lsearch -all -regexp $new_vias {^\s*- }]]}]
        }
        lappend spliced "$section $count ;"
        continue
    }
    if {$line eq "END VIAS"} {
        lappend spliced {*}$new_vias
    }
    if {[regexp {^END (\S+)} $line]} {
        set section ""
    }
    if {$skipping} {
        if {[string match "*;" [string trimright $line]]} {
            set skipping 0
        }
        continue
    }
    if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name] && [string match $spares(tie_net_prefix)* $name]} {
        if {![dict exists $routed_nets $name]} {
            fail "tie net $name has no routed entry"
        }
        lappend spliced {*}[dict get $routed_nets $name]
        incr tie_nets
        set skipping [expr {![string match "*;" [string trimright $line]]}]
        continue
    }
    lappend spliced $line
}
if {!$tie_nets} {
    fail "the placed DEF holds no tie nets"
}
set channel [open $flow(build)/spares_spliced.def w]
puts -nonewline $channel [join $spliced "\n"]
close $channel
puts "SPARES $tie_nets tie nets spliced, [llength [lsearch -all -regexp $new_vias {^\s*- }]] vias added"

# LAYOUT
read_lefs
read_def $flow(build)/spares_spliced.def
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# The marks of release 3.0 come back, and spares and ties are marked too, so
# that no later repair resizes or removes them.
set channel [open $dir/spare_dont_touch.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        fail "dont_touch $kind $name is not in the layout"
    }
    $object setDoNotTouch 1
}
close $channel
foreach inst [$block getInsts] {
    if {[string match $spares(prefix)* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Every tie net carries wire, and nothing but ties and spares is on it.
foreach net [$block getNets] {
    if {![string match $spares(tie_net_prefix)* [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
        fail "tie net [$net getName] has no wire"
    }
    foreach iterm [$net getITerms] {
        if {![string match $spares(prefix)* [[$iterm getInst] getName]]} {
            fail "tie net [$net getName] reaches [[$iterm getInst] getName]"
        }
    }
}

# CHECKS
check_placement -verbose -report_file_name $dir/check_placement_final.rpt
check_macros
set antennas [check_antennas -report_file $dir/antennas_final.rpt]
if {$antennas} {
    fail "$antennas antenna violations"
}
detailed_route -check_only -output_drc $dir/final_drc.rpt
set channel [open $dir/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "FINISH $violations router violations"
if {$violations} {
    fail "$violations router violations, see $dir/final_drc.rpt"
}

# OUTPUTS
# The own checks read the chain list, the pin order and the scan-swapped
# database from the release's folder.
foreach file {chains.txt pin_order.csv 6_scan_swap.odb} {
    file copy -force [file join $spares(base) $file] $flow(build)/$file
}
write_def $flow(build)/final.def
write_verilog -remove_cells [concat $flow(fill_cells) $flow(tap_cell)] $flow(build)/final.v
save_stage 14_finish
file copy -force [stage_db 14_finish] $flow(build)/final.odb
