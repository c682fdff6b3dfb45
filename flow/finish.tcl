source [file join [file dirname [info script]] common.tcl]

set dir $flow(build)/reports
file mkdir $dir

proc read_lines {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# SPLICE
# With FINISH_PLACED set, the named nets' entries of that DEF are replaced by
# their routed entries from the scratch session's DEF, and any via that the
# router defined there is added. Every other line stays as it is.
set placed_def [expr {[info exists ::env(FINISH_PLACED)] ? $::env(FINISH_PLACED) : ""}]
set spliced_nets {}
if {$placed_def eq ""} {
    open_corners 13_detail_route
    read_constraints_with_tree
} else {
    set patterns [regexp -all -inline {\S+} [expr {[info exists ::env(FINISH_NETS)] ? $::env(FINISH_NETS) : ""}]]
    set names {}
    if {[info exists ::env(FINISH_NET_LIST)]} {
        foreach line [read_lines $::env(FINISH_NET_LIST)] {
            lappend names {*}[regexp -all -inline {\S+} $line]
        }
    }
    if {![llength $patterns] && ![llength $names]} {
        fail "FINISH_NETS and FINISH_NET_LIST name no net to splice"
    }
    if {![info exists ::env(FINISH_ROUTED)]} {
        fail "FINISH_ROUTED names no routed DEF"
    }
    set routed_def $::env(FINISH_ROUTED)

    set placed [read_lines $placed_def]
    set routed [read_lines $routed_def]
    set routed_nets [section_entries $routed NETS $routed_def]
    set placed_vias [section_entries $placed VIAS $placed_def]
    set routed_vias [section_entries $routed VIAS $routed_def]

    set new_vias {}
    dict for {name lines} $routed_vias {
        if {![dict exists $placed_vias $name]} {
            lappend new_vias {*}$lines
        }
    }
    set via_count [llength [lsearch -all -regexp $new_vias {^\s*- }]]

    set matched [dict create]
    set spliced {}
    set section ""
    set skipping 0
    foreach line $placed {
        if {[regexp {^(VIAS|NETS) ([0-9]+) ;} $line -> section count]} {
            if {$section eq "VIAS"} {
                set count [expr {$count + $via_count}]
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
        if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name]} {
            set hits [lsearch -all -inline -exact $names $name]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend hits $pattern
                }
            }
            if {[llength $hits]} {
                if {![dict exists $routed_nets $name]} {
                    fail "net $name has no routed entry in $routed_def"
                }
                foreach hit $hits {
                    dict incr matched $hit
                }
                lappend spliced {*}[dict get $routed_nets $name]
                lappend spliced_nets $name
                set skipping [expr {![string match "*;" [string trimright $line]]}]
                continue
            }
        }
        lappend spliced $line
    }
    foreach wanted [concat $patterns $names] {
        if {![dict exists $matched $wanted]} {
            fail "$wanted matches no net of $placed_def"
        }
    }
    set channel [open $flow(build)/finish_spliced.def w]
    puts -nonewline $channel [join $spliced "\n"]
    close $channel
    puts "FINISH [llength $spliced_nets] nets spliced, $via_count vias added"

    read_lefs
    read_def $flow(build)/finish_spliced.def
}
set block [ord::get_db_block]

# FILL
if {![info exists ::env(FINISH_FILL)] || $::env(FINISH_FILL)} {
    filler_placement $flow(fill_cells)
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

# DONT TOUCH
# The DEF keeps no dont_touch marks, so they are set again from the list and
# the prefix, to keep any later repair from resizing or removing those cells.
if {[info exists ::env(FINISH_DONT_TOUCH)]} {
    foreach line [read_lines $::env(FINISH_DONT_TOUCH)] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(inst|net) (\S+)$} [string trim $line] -> kind name]} {
            fail "$::env(FINISH_DONT_TOUCH): cannot read '$line'"
        }
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            fail "dont_touch $kind $name is not in the layout"
        }
        $object setDoNotTouch 1
    }
}
set marked_prefix [expr {[info exists ::env(FINISH_DONT_TOUCH_PREFIX)] ? $::env(FINISH_DONT_TOUCH_PREFIX) : ""}]
if {$marked_prefix ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $marked_prefix* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# SPLICED WIRES
foreach name $spliced_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "spliced net $name is not in the layout"
    }
    if {[$net getWire] eq "NULL"} {
        fail "spliced net $name has no wire"
    }
}

# Every tie net carries wire and reaches the marked spares alone.
set tie_prefix [expr {[info exists ::env(FINISH_TIE_PREFIX)] ? $::env(FINISH_TIE_PREFIX) : ""}]
if {$tie_prefix ne ""} {
    if {$marked_prefix eq ""} {
        fail "FINISH_TIE_PREFIX is set, but FINISH_DONT_TOUCH_PREFIX names no spares"
    }
    foreach net [$block getNets] {
        if {![string match $tie_prefix* [$net getName]]} continue
        if {[$net getWire] eq "NULL"} {
            fail "tie net [$net getName] has no wire"
        }
        foreach iterm [$net getITerms] {
            if {![string match $marked_prefix* [[$iterm getInst] getName]]} {
                fail "tie net [$net getName] reaches [[$iterm getInst] getName]"
            }
        }
    }
}

# Every row must be full from end to end once the fillers stand.
set used [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {x y} [$inst getLocation] {}
    dict incr used $y [[$inst getMaster] getWidth]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    dict set used $y [expr {$filled - $width}]
}
dict for {y rest} $used {
    if {$rest < 0} {
        incr gaps
    }
}
if {$gaps} {
    fail "$gaps rows have sites without a cell"
}
puts "FINISH every row is filled"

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
# A stage on another release's database takes the chain list, the pin order
# and the scan-swapped database along, because the own checks read them from
# the stage's folder.
if {[info exists ::env(FINISH_COPY_FROM)]} {
    foreach file {chains.txt pin_order.csv 6_scan_swap.odb} {
        file copy -force [file join $::env(FINISH_COPY_FROM) $file] $flow(build)/$file
    }
}

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_def $flow(build)/final.def
write_verilog -remove_cells [concat $flow(fill_cells) $flow(tap_cell)] $flow(build)/final.v
save_stage 14_finish
file copy -force [stage_db 14_finish] $flow(build)/final.odb

# TIMING ON EXTRACTED WIRES
# A spliced layout is read without libraries, so it is timed by sign-off alone.
if {$placed_def eq ""} {
    extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing
    stage_figures 14_finish [list router_violations $violations antenna_violations $antennas]
}
