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
# A release built on the spare layout reads the table of that layout, as its
# own folder has none.
set table_file [expr {[info exists ::env(SPARE_CLUSTERS)] ? $::env(SPARE_CLUSTERS) : "$dir/spare_clusters.tsv"}]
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

# EDIT LIST
# A metal-only fix lists its pin connections (instance, pin, old net, new net,
# "-" for no net), and every spare that the list names is used.
set edits_file ""
set edits {}
if {[info exists ::env(SPARE_EDITS)] && $::env(SPARE_EDITS) ne ""} {
    set edits_file $::env(SPARE_EDITS)
    if {![file exists $edits_file]} {
        fail "$edits_file is missing"
    }
    set channel [open $edits_file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines 0] ne [join {instance pin old_net new_net} \t]} {
        fail "$edits_file: the header is not 'instance pin old_net new_net' separated by tabs"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4 || "" in $fields} {
            fail "$edits_file line $number: cannot read '$line'"
        }
        lappend edits [concat $number $fields]
    }
    if {![llength $edits]} {
        fail "$edits_file holds no edit"
    }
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

# USED SPARES
# Pins of the used spares with the net that the list gives each, and inputs
# of other cells that the list moves onto a tie net.
set used [dict create]
set tie_moves [dict create]
foreach edit $edits {
    lassign $edit number inst_name pin_name old_net new_net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fault "$edits_file line $number: $inst_name is not in $spare_db"
        continue
    }
    if {[$inst findITerm $pin_name] eq "NULL"} {
        fault "$edits_file line $number: $inst_name has no pin $pin_name"
        continue
    }
    if {[string match $spares(tie_prefix)* $inst_name]} {
        fault "$edits_file line $number: $inst_name is a tie cell, which a fix leaves as it is"
    } elseif {[string match $spares(prefix)* $inst_name]} {
        dict set used $inst_name $pin_name $new_net
    } elseif {[string match $spares(tie_net_prefix)* $new_net]} {
        dict set tie_moves $inst_name/$pin_name $new_net
    }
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

# Loads of a net other than the pins of one cell, output ports included.
proc other_loads {net inst} {
    set loads [llength [lmap bterm [$net getBTerms] {
        expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}
    }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getId] != [$inst getId]} {
            incr loads
        }
    }
    return $loads
}

# A used spare has every pin on a net, each pin that the list names on the
# list's net, and a load on its output. Its other inputs stay tied.
proc check_used_pin {inst iterm cluster} {
    set name [plain [$inst getName]]
    set pin_name [[$iterm getMTerm] getName]
    set pin $name/$pin_name
    set net [$iterm getNet]
    set wanted ""
    if {[dict exists $::used $name $pin_name]} {
        set wanted [dict get $::used $name $pin_name]
    }
    set half ""
    if {$net eq "NULL"} {
        set half "$pin is on no net"
        if {$wanted ni {"" -}} {
            append half ", not on $wanted as the edit list says"
        }
    } elseif {$wanted ne "" && [$net getName] ne $wanted} {
        set half "$pin is on net [$net getName], not on $wanted as the edit list says"
    } elseif {[$iterm isOutputSignal] && ![other_loads $net $inst]} {
        set half "$pin drives net [$net getName], which has no other load"
    }
    if {$half ne ""} {
        fault "used spare $name is half connected: $half"
    } elseif {$wanted ne ""} {
        return
    } elseif {[$iterm isOutputSignal]} {
        fault "$pin of used spare $name drives net [$net getName], which the edit list does not name"
    } elseif {[$net getSigType] eq "CLOCK"} {
        fault "$pin is on clock net [$net getName]"
    } elseif {[tie_net_of $net] ne $cluster} {
        fault "$pin is on net [$net getName], which is not a tie net of cluster $cluster and not named by the edit list"
    }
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
        if {[dict exists $used $name]} {
            check_used_pin $inst $iterm $cluster
        } elseif {[$iterm isOutputSignal]} {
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
# most spares(tie_fanout) of them, and the inputs that the edit list moves
# onto it.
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
        if {[dict exists $tie_moves $pin] && [dict get $tie_moves $pin] eq $net_name} {
            incr loads
        } elseif {[string match $spares(tie_prefix)* $inst_name] || ![string match $spares(prefix)* $inst_name] ||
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
        fault "tie net $net_name holds $loads inputs, over $spares(tie_fanout)"
    }
}

# COMPLETE CLUSTERS
# A cluster is complete when each group of spares(complete) has its count.
# With an edit list a cluster is counted twice, as built and with the spares
# that the fix leaves.
proc missing_of {insts} {
    set functions [dict create]
    foreach inst $insts {
        dict incr functions [function_of [[$inst getMaster] getName]]
    }
    set missing {}
    foreach {group count} $::spares(complete) {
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
    return $missing
}

set complete {}
set complete_left {}
dict for {name cluster} $clusters {
    set members [dict get $cluster members]
    if {![llength $members]} {
        fault "cluster $name has no spares"
    }
    set missing [missing_of $members]
    dict set clusters $name missing $missing
    if {![llength $missing]} {
        lappend complete $name
    }
    set left [lmap inst $members { expr {[dict exists $used [plain [$inst getName]]] ? [continue] : $inst} }]
    set missing [missing_of $left]
    dict set clusters $name left $left
    dict set clusters $name missing_left $missing
    if {![llength $missing]} {
        lappend complete_left $name
    }
}

# CONTROL UNITS
# Distance from each register to the nearest complete cluster's point,
# Manhattan, from the register's origin. Each unit gets its register count,
# its farthest register with distance and cluster, and the number of
# registers beyond spares(reach_um).
proc reach_of {registers_by_unit complete} {
    set reach [dict create]
    dict for {unit registers} $registers_by_unit {
        set farthest [list - none -]
        set far 0
        foreach inst $registers {
            lassign [$inst getLocation] x y
            set best ""
            set best_cluster -
            foreach name $complete {
                set distance [expr {abs([microns $x] - [dict get $::clusters $name x]) +
                    abs([microns $y] - [dict get $::clusters $name y])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_cluster $name
                }
            }
            if {$best eq "" || $best > $::spares(reach_um)} {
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
        dict set reach $unit [list [llength $registers] $register $distance $cluster $far]
    }
    return $reach
}

if {![llength $complete]} {
    fault "no cluster is complete"
}
set registers_by_unit [unit_registers $block]
set reach [reach_of $registers_by_unit $complete]
dict for {unit figures} $reach {
    lassign $figures count register distance cluster far
    if {$far && $distance ne "none"} {
        fault "$far registers of $unit have no complete cluster within $spares(reach_um) um,\
            the farthest $register at $distance um"
    }
}

# A fix uses spares up, so the reach over the spares left is reported only.
if {$edits_file ne ""} {
    set reach_left [reach_of $registers_by_unit $complete_left]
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
proc put_reach {out reach} {
    puts $out [format "%-10s %9s %10s %-9s %s" unit registers farthest cluster register]
    dict for {unit figures} $reach {
        lassign $figures count register distance cluster
        puts $out [format "%-10s %9d %10s %-9s %s" $unit $count $distance $cluster $register]
    }
}

set out [open $report w]
puts $out "spares in $spare_db, clusters from $table_file"
if {$edits_file ne ""} {
    puts $out "spares used by the edit list $edits_file"
}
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

# Spares used and left
if {$edits_file ne ""} {
    puts $out [format "%-24s %-24s %-10s %s" "used spare" master cluster output]
    dict for {name pins} $used {
        set inst [$block findInst $name]
        set outputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
        }]
        set cluster -
        regexp "^$spares(prefix)(.+)_\[0-9\]+\$" $name -> cluster
        puts $out [format "%-24s %-24s %-10s %s" $name [[$inst getMaster] getName] $cluster \
            [expr {[llength $outputs] ? [join $outputs ,] : "-"}]]
    }
    if {[dict size $tie_moves]} {
        puts $out ""
        puts $out [format "%-24s %s" "input moved" "tie net"]
        dict for {pin net} $tie_moves {
            puts $out [format "%-24s %s" $pin $net]
        }
    }
    puts $out ""
    puts $out [format "%-24s %6s %6s %6s" master count used left]
    foreach master [lsort -dictionary [dict keys $by_master]] {
        set count [dict get $by_master $master]
        set taken 0
        foreach name [dict keys $used] {
            if {[[[$block findInst $name] getMaster] getName] eq $master} {
                incr taken
            }
        }
        puts $out [format "%-24s %6d %6d %6d" $master $count $taken [expr {$count - $taken}]]
    }
    puts $out [format "%-24s %6d %6d %6d" total [llength $spare_cells] [dict size $used] \
        [expr {[llength $spare_cells] - [dict size $used]}]]
    puts $out ""
    puts $out [format "%-10s %6s %6s %6s %s" cluster spares used left complete]
    dict for {name cluster} $clusters {
        set members [llength [dict get $cluster members]]
        set left [llength [dict get $cluster left]]
        if {$left == $members} continue
        set missing [dict get $cluster missing_left]
        puts $out [format "%-10s %6d %6d %6d %s" $name $members [expr {$members - $left}] $left \
            [expr {[llength $missing] ? "no" : "yes"}]]
        if {[llength $missing]} {
            puts $out "           short of [join $missing {, }]"
        }
    }
    puts $out "[llength $complete_left] of [dict size $clusters] clusters complete with the spares left"
    puts $out ""
}

puts $out "leakage at TT (0.7 V, 25 C) from the power report"
puts $out [format "%-24s %6s %10s %12s" "" count area_um2 leakage_nW]
puts $out [format "%-24s %6d %10.3f %12.3f" spares [llength $spare_cells] $spare_area [leakage_of $spare_cells]]
puts $out [format "%-24s %6d %10.3f %12.3f" "tie cells" [llength $tie_cells] $tie_area [leakage_of $tie_cells]]
puts $out [format "%-24s %6d %10.3f %12.3f" total [expr {[llength $spare_cells] + [llength $tie_cells]}] \
    [expr {$spare_area + $tie_area}] [leakage_of [concat $spare_cells $tie_cells]]]
puts $out [format "%-24s %6s %10.3f" "other standard cells" "" $other_area]
puts $out [format "%-24s %6s %10.4f %12s" "area share" "" $share "<=$spares(area_ceiling)"]
puts $out ""
if {$edits_file ne ""} {
    puts $out "reach over the clusters as built"
}
put_reach $out $reach
puts $out [format "%-10s %9s %10s" "" "" "<=$spares(reach_um)"]
puts $out ""
if {$edits_file ne ""} {
    puts $out "reach over the spares left, not checked"
    put_reach $out $reach_left
    puts $out ""
}
puts $out "[llength $faults] faults"
foreach message $faults {
    puts $out "  $message"
}
close $out

puts [format "SPARES %d spares and %d tie cells in %d clusters, %d complete, area share %.4f" \
    [llength $spare_cells] [llength $tie_cells] [dict size $clusters] [llength $complete] $share]
if {$edits_file ne ""} {
    puts [format "SPARES %d used by %s, %d clusters complete with the spares left" \
        [dict size $used] $edits_file [llength $complete_left]]
}
if {[llength $faults]} {
    fail "[llength $faults] spare faults, see $report"
}
puts "spare_report: every check met"
