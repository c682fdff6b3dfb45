source flow/spares/common.tcl

# INPUTS
if {![info exists ::env(SPARE_DB)]} {
    fail "SPARE_DB is not set"
}
set spare_db $::env(SPARE_DB)
if {![file exists $spare_db]} {
    fail "$spare_db is missing"
}
set dir $flow(build)/reports
file mkdir $dir
set case ""
if {[info exists ::env(CHECK_CASE)]} {
    set case [file rootname [file tail $::env(CHECK_CASE)]]
}
set report [expr {$case eq "" ? "$dir/spares.txt" : "$dir/spares_$case.txt"}]
file delete $report

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "ERROR: $message"
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

# CLUSTER TABLE
set table_file $dir/spare_clusters.tsv
if {![file exists $table_file]} {
    fail "$table_file is missing"
}
set channel [open $table_file]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set columns {cluster kind unit target_x target_y x y moved reason}
if {[lindex $lines 0] ne [join $columns \t]} {
    fail "$table_file: the header is not '[join $columns { }]' separated by tabs"
}
set clusters [dict create]
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        fault "$table_file line $number: [llength $fields] fields, not [llength $columns]"
        continue
    }
    lassign $fields name kind unit target_x target_y x y moved reason
    set problem ""
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
        set problem "cluster name '$name'"
    } elseif {[dict exists $clusters $name]} {
        set problem "cluster $name a second time"
    } elseif {$kind eq "grid" && $unit ne "-"} {
        set problem "grid cluster with unit '$unit'"
    } elseif {$kind eq "unit" && ![dict exists $spares(units) $unit]} {
        set problem "unit '$unit', which is no control unit"
    } elseif {$kind ni {grid unit}} {
        set problem "kind '$kind'"
    } elseif {$moved ni {yes no}} {
        set problem "moved '$moved'"
    } elseif {$reason eq ""} {
        set problem "an empty reason"
    }
    foreach value [list $target_x $target_y $x $y] {
        if {$problem eq "" && ![string is double -strict $value]} {
            set problem "coordinate '$value'"
        }
    }
    if {$problem ne ""} {
        fault "$table_file line $number: $problem"
        continue
    }
    if {$moved eq "no" && (![near $x $target_x] || ![near $y $target_y])} {
        fault "cluster $name stands at $x $y, off its target $target_x $target_y, and is not marked as moved"
    }
    dict set clusters $name [dict create kind $kind unit $unit x $x y $y moved $moved reason $reason \
        members {} ties {}]
}
if {![dict size $clusters]} {
    fault "$table_file lists no cluster"
}

# DATABASE
# Leakage comes from the TT libraries, with the macro's typical view.
foreach lib $flow(typical_libs) {
    read_liberty $lib
}
read_db $spare_db
if {[info exists ::env(CHECK_CASE)]} {
    set case_stage spares
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# CELLS
set spare_cells {}
set tie_cells {}
set other_area 0.0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match $spares(tie_prefix)* $name]} {
        lappend tie_cells $inst
    } elseif {[string match $spares(prefix)* $name]} {
        lappend spare_cells $inst
    } elseif {![[$inst getMaster] isBlock] && ![is_physical_only [[$inst getMaster] getName]]} {
        set other_area [expr {$other_area + [cell_area $inst]}]
    }
}
if {![llength $spare_cells]} {
    fail "$spare_db holds no spare cells ($spares(prefix)*)"
}

# Cluster of a spare or tie cell, from the name prefix_<cluster>_<n>.
set unlisted [dict create]
proc cluster_of {inst prefix} {
    if {![regexp "^${prefix}(.+)_(\[0-9\]+)\$" [plain [$inst getName]] -> cluster]} {
        fault "[$inst getName] does not follow the name ${prefix}<cluster>_<n>"
        return ""
    }
    if {![dict exists $::clusters $cluster]} {
        dict lappend ::unlisted $cluster [$inst getName]
        return ""
    }
    return $cluster
}

# Spare and tie cells stay within spares(stray_um) of their cluster's point.
proc check_place {inst cluster} {
    if {![$inst isPlaced]} {
        fault "[$inst getName] is not placed"
        return
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs([microns $x] - [dict get $::clusters $cluster x]) +
        abs([microns $y] - [dict get $::clusters $cluster y])}]
    if {$distance > $::spares(stray_um)} {
        fault [format "%s stands %.2f um from the point of cluster %s, over %s um" \
            [$inst getName] $distance $cluster $::spares(stray_um)]
    }
}

proc check_supply {inst} {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
    }
}

proc tie_net_of {net} {
    set owner ""
    regexp "^$::spares(tie_net_prefix)(.+)_(\[0-9\]+)\$" [plain [$net getName]] -> owner
    return $owner
}

# A tie net is driven by exactly one tie cell of its own cluster.
proc driver_fault {net cluster} {
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [plain [[$iterm getInst] getName]] : [continue]}
    }]
    if {[llength $drivers] != 1 ||
        ![regexp "^$::spares(tie_prefix)(.+)_(\[0-9\]+)\$" [lindex $drivers 0] -> owner] || $owner ne $cluster} {
        return "driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not by a tie cell of cluster $cluster"
    }
    return ""
}

# SPARES
set by_master [dict create]
set by_threshold [dict create R 0 L 0 SL 0]
set spare_area 0.0
foreach inst $spare_cells {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
        dict incr by_threshold $threshold
    } else {
        fault "$name is a $master, which is no ASAP7 standard cell"
    }
    set cluster [cluster_of $inst $spares(prefix)]
    if {$cluster eq ""} continue
    dict set clusters $cluster members [concat [dict get $clusters $cluster members] $inst]
    check_place $inst $cluster
    check_supply $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                fault "$pin drives net [$net getName]; spare outputs must stay open"
            }
        } elseif {$net eq "NULL"} {
            fault "$pin is on no net; spare inputs must be tied"
        } elseif {[$net getSigType] eq "CLOCK"} {
            fault "$pin is on clock net [$net getName]"
        } elseif {[tie_net_of $net] ne $cluster} {
            fault "$pin is on net [$net getName], which is not a tie net of cluster $cluster"
        }
    }
}

# TIE CELLS
set tie_area 0.0
set tie_nets [dict create]
foreach inst $tie_cells {
    set name [plain [$inst getName]]
    set tie_area [expr {$tie_area + [cell_area $inst]}]
    if {[[$inst getMaster] getName] ne $spares(tie_cell)} {
        fault "$name is a [[$inst getMaster] getName], not a $spares(tie_cell)"
    }
    set cluster [cluster_of $inst $spares(tie_prefix)]
    if {$cluster eq ""} continue
    dict set clusters $cluster ties [concat [dict get $clusters $cluster ties] $inst]
    check_place $inst $cluster
    check_supply $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "$name drives no net"
        } else {
            dict set tie_nets [$net getName] $net
        }
    }
}

dict for {cluster names} $unlisted {
    fault "[llength $names] cells name cluster $cluster, which is not in the cluster table (such as [lindex $names 0])"
}

# TIE NETS
# A tie net holds its own tie cell and spare inputs of the same cluster, at
# most spares(tie_fanout) of them.
foreach net [$block getNets] {
    if {[string match $spares(tie_net_prefix)* [plain [$net getName]]]} {
        dict set tie_nets [$net getName] $net
    }
}
dict for {net_name net} $tie_nets {
    set owner [tie_net_of $net]
    if {$owner eq ""} {
        fault "net $net_name on a tie cell is not named $spares(tie_net_prefix)<cluster>_<n>"
        continue
    }
    if {![dict exists $clusters $owner]} {
        fault "tie net $net_name names cluster $owner, which is not in the cluster table"
        continue
    }
    set problem [driver_fault $net $owner]
    if {$problem ne ""} {
        fault "tie net $net_name is $problem"
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set inst_name [plain [[$iterm getInst] getName]]
        set pin $inst_name/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        if {[string match $spares(tie_prefix)* $inst_name] || ![string match $spares(prefix)* $inst_name] ||
            ![regexp "^$spares(prefix)(.+)_(\[0-9\]+)\$" $inst_name -> cluster] || $cluster ne $owner} {
            fault "tie net $net_name reaches $pin, which is no spare input of cluster $owner"
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        fault "tie net $net_name reaches port [$bterm getName]"
    }
    if {$loads > $spares(tie_fanout)} {
        fault "tie net $net_name holds $loads spare inputs, over $spares(tie_fanout)"
    }
}

# COMPLETE CLUSTERS
# A cluster is complete when each group of spares(complete) has its count.
set complete {}
dict for {name cluster} $clusters {
    if {![llength [dict get $cluster members]]} {
        fault "cluster $name has no spares"
    }
    set functions [dict create]
    foreach inst [dict get $cluster members] {
        dict incr functions [function_of [[$inst getMaster] getName]]
    }
    set missing {}
    foreach {group count} $spares(complete) {
        set found 0
        foreach function $group {
            if {[dict exists $functions $function]} {
                incr found [dict get $functions $function]
            }
        }
        if {$found < $count} {
            lappend missing "[join $group /] [expr {$count - $found}]"
        }
    }
    dict set clusters $name missing $missing
    if {![llength $missing]} {
        lappend complete $name
    }
}

# CONTROL UNITS
# Distance from each register to the nearest complete cluster's point,
# Manhattan, from the register's origin.
if {![llength $complete]} {
    fault "no cluster is complete"
}
set reach [dict create]
dict for {unit registers} [unit_registers $block] {
    set farthest [list - none -]
    set far 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set best ""
        set best_cluster -
        foreach name $complete {
            set distance [expr {abs([microns $x] - [dict get $clusters $name x]) +
                abs([microns $y] - [dict get $clusters $name y])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_cluster $name
            }
        }
        if {$best eq "" || $best > $spares(reach_um)} {
            incr far
        }
        if {$best ne "" && ([lindex $farthest 1] eq "none" || $best > [lindex $farthest 1])} {
            set farthest [list [plain [$inst getName]] $best $best_cluster]
        }
    }
    lassign $farthest register distance cluster
    if {$distance ne "none"} {
        set distance [format %.2f $distance]
    }
    dict set reach $unit [list [llength $registers] $register $distance $cluster]
    if {$far && $distance ne "none"} {
        fault "$far registers of $unit have no complete cluster within $spares(reach_um) um,\
            the farthest $register at $distance um"
    }
}

# AREA SHARE
if {$other_area == 0} {
    fail "$spare_db has no standard cells other than spares"
}
set share [expr {($spare_area + $tie_area) / $other_area}]
if {$share > $spares(area_ceiling)} {
    fault [format "spares and tie cells take %.2f um2, %.4f of %.2f um2 of standard cells, over %s" \
        [expr {$spare_area + $tie_area}] $share $other_area $spares(area_ceiling)]
}

# LEAKAGE
set names [lmap inst [concat $spare_cells $tie_cells] { plain [$inst getName] }]
with_output_to_variable text {report_power -instances [get_cells $names] -digits 6}
set leakage [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leak total name] &&
        [string is double -strict $leak]} {
        dict set leakage $name [expr {1e9 * $leak}]
    }
}
foreach name $names {
    if {![dict exists $leakage $name]} {
        fail "the power report gives no leakage for $name"
    }
}
proc leakage_of {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [dict get $::leakage [plain [$inst getName]]]}]
    }
    return $sum
}

# REPORT
set out [open $report w]
puts $out "spares in $spare_db, clusters from $table_file"
puts $out ""
puts $out [format "%-24s %6s %10s %12s" master count area_um2 leakage_nW]
foreach master [lsort -dictionary [dict keys $by_master]] {
    set insts [lmap inst $spare_cells { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    puts $out [format "%-24s %6d %10.3f %12.3f" $master [dict get $by_master $master] \
        [expr {[llength $insts] * [cell_area [lindex $insts 0]]}] [leakage_of $insts]]
}
puts $out ""
puts $out [format "%-24s %6s" threshold count]
foreach threshold {R L SL} {
    puts $out [format "%-24s %6d" $threshold [dict get $by_threshold $threshold]]
}
puts $out ""
puts $out [format "%-10s %-5s %-9s %9s %9s %-5s %6s %4s %-8s %s" \
    cluster kind unit x_um y_um moved spares ties complete reason]
dict for {name cluster} $clusters {
    set missing [dict get $cluster missing]
    puts $out [format "%-10s %-5s %-9s %9.3f %9.3f %-5s %6d %4d %-8s %s" $name [dict get $cluster kind] \
        [dict get $cluster unit] [dict get $cluster x] [dict get $cluster y] [dict get $cluster moved] \
        [llength [dict get $cluster members]] [llength [dict get $cluster ties]] \
        [expr {[llength $missing] ? "no" : "yes"}] [dict get $cluster reason]]
    if {[llength $missing]} {
        puts $out "           short of [join $missing {, }]"
    }
}
puts $out ""
puts $out "leakage at TT (0.7 V, 25 C) from the power report"
puts $out [format "%-24s %6s %10s %12s" "" count area_um2 leakage_nW]
puts $out [format "%-24s %6d %10.3f %12.3f" spares [llength $spare_cells] $spare_area [leakage_of $spare_cells]]
puts $out [format "%-24s %6d %10.3f %12.3f" "tie cells" [llength $tie_cells] $tie_area [leakage_of $tie_cells]]
puts $out [format "%-24s %6d %10.3f %12.3f" total [expr {[llength $spare_cells] + [llength $tie_cells]}] \
    [expr {$spare_area + $tie_area}] [leakage_of [concat $spare_cells $tie_cells]]]
puts $out [format "%-24s %6s %10.3f" "other standard cells" "" $other_area]
puts $out [format "%-24s %6s %10.4f %12s" "area share" "" $share "<=$spares(area_ceiling)"]
puts $out ""
puts $out [format "%-10s %9s %10s %-9s %s" unit registers farthest cluster register]
dict for {unit figures} $reach {
    lassign $figures count register distance cluster
    puts $out [format "%-10s %9d %10s %-9s %s" $unit $count $distance $cluster $register]
}
puts $out [format "%-10s %9s %10s" "" "" "<=$spares(reach_um)"]
puts $out ""
puts $out "[llength $faults] faults"
foreach message $faults {
    puts $out "  $message"
}
close $out

puts [format "SPARES %d spares and %d tie cells in %d clusters, %d complete, area share %.4f" \
    [llength $spare_cells] [llength $tie_cells] [dict size $clusters] [llength $complete] $share]
if {[llength $faults]} {
    fail "[llength $faults] spare faults, see $report"
}
puts "spare_report: every check met"
