source [file join [file dirname [info script]] common.tcl]

open_base
read_constraints_with_tree
set block [ord::get_db_block]
set dir $flow(build)/reports
file mkdir $dir

# RELEASE TIMING
extract_parasitics -ext_model_file $flow(extraction_rules) -for_timing
set slack_base [corner_slacks]
puts "ECO release slack: $slack_base"

# INCREMENTAL ROUTE
# The routes of every net that the edits below touch are updated when the
# session of edits ends.
remove_fillers
global_route -start_incremental
set before [layout_state]
set channel [open $dir/eco_release_wires.txt w]
dict for {name signature} [wire_signatures] {
    puts $channel [list $name {*}$signature]
}
close $channel

# Inputs left open in the release, so that the edit can be held to none more.
proc open_inputs {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                lappend found [term_name $iterm]
            }
        }
    }
    return $found
}
set release_open [open_inputs]

# RELEASE REGISTERS AND CHAINS
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [register_base [plain [$inst getName]]] $inst
    }
}
set domain [dict create]
set channel [open $eco(base)/chains.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position cell name clock
    dict set domain $name $clock
}
close $channel

# Each chain as the layout has it, which must agree with the release list.
set chains {}
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    lassign [trace_chain $block $chain] members problem
    if {$problem ne ""} {
        fail "release database: $problem"
    }
    foreach inst $members {
        if {![dict exists $domain [plain [$inst getName]]]} {
            fail "[plain [$inst getName]] is on chain $chain but not in $eco(base)/chains.txt"
        }
    }
    lappend chains $members
}

# PATCHED NETLIST
# A case script may define netlist_case and layout_case, which put a fault
# into the patched netlist or into the edited layout.
if {[info exists ::env(ECO_CASE)]} {
    source $::env(ECO_CASE)
}
read_netlist $eco(netlist)
if {[llength [info procs netlist_case]]} {
    netlist_case
}
set patched [dict create]
foreach inst [array names ::netlist_master] {
    if {[is_flop_master $::netlist_master($inst)]} {
        dict set patched [register_base $inst] $inst
    }
}

# Registers that the patch removes stay in the layout, so they are listed.
set dropped [lmap base [dict keys $registers] { expr {[dict exists $patched $base] ? [continue] : $base} }]
foreach base $dropped {
    puts "WARNING: $base is in the release database but not in the patched netlist"
}

# CLOCK GATES
# A register must stay behind the clock gate (or root) that clocks it in the
# patched netlist, because the ECO builds no tree. An endpoint marked reclock
# moves to a leaf of its new gate's tree in the same domain instead.
set reclock_names {}
set channel [open $eco(endpoints)]
while {[gets $channel line] >= 0} {
    set words [string trim [lindex [split $line #] 0]]
    if {[lindex $words 1] eq "reclock"} {
        lappend reclock_names [register_base [lindex $words 0]]
    }
}
close $channel
set moved_gates {}
set reclocked {}
dict for {base inst} $patched {
    if {![dict exists $registers $base]} continue
    set want [netlist_clock_root [netlist_net $inst CLK]]
    set have [clock_root_of [[dict get $registers $base] findITerm CLK]]
    if {$want eq $have} continue
    if {$base in $reclock_names} {
        lappend reclocked [list [dict get $registers $base] $want $have]
        continue
    }
    lappend moved_gates "$base: $have in the layout, $want in the patched netlist"
}
foreach base $reclock_names {
    if {$base ni [lmap entry $reclocked { register_base [plain [[lindex $entry 0] getName]] }]} {
        fail "$base is marked reclock, but its clock gate does not change"
    }
}
if {[llength $moved_gates]} {
    foreach line $moved_gates {
        puts "ERROR: clock gate changed for $line"
    }
    fail "[llength $moved_gates] registers change their clock gate"
}

# ENDPOINTS
# Each endpoint is a register (D), a clock gate (ENA), a pin of an instance or
# an output port of the patched netlist, or a pin that only the layout has,
# with the net of the patched netlist that it takes.
set sinks {}
set channel [open $eco(endpoints)]
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    set name [lindex $words 0]
    if {$name eq ""} continue
    if {[string first / $name] > 0} {
        set inst [file dirname $name]
        set pin [file tail $name]
        if {[llength $words] == 2} {
            # A pin that only the layout has takes the named net.
            set net [lindex $words 1]
            if {![info exists ::netlist_driver($net)]} {
                fail "endpoint $name: no net $net in the patched netlist"
            }
            lappend sinks [list pin $inst $pin $net]
            continue
        }
        if {![info exists ::netlist_master($inst)]} {
            fail "endpoint $name: no instance $inst in the patched netlist"
        }
        lappend sinks [list pin $inst $pin [netlist_net $inst $pin]]
    } elseif {[info exists ::netlist_port($name)]} {
        if {$::netlist_port($name) ne "output"} {
            fail "endpoint $name is an input port"
        }
        lappend sinks [list port $name {} $name]
    } elseif {[dict exists $patched [register_base $name]]} {
        set inst [dict get $patched [register_base $name]]
        lappend sinks [list register $inst D [netlist_net $inst D]]
    } elseif {[info exists ::netlist_master($name)] && [string match ICG* $::netlist_master($name)]} {
        lappend sinks [list gate $name ENA [netlist_net $name ENA]]
    } else {
        fail "endpoint $name is no register, clock gate, pin or output port of the patched netlist"
    }
}
close $channel
puts "ECO [llength $sinks] endpoints in $eco(endpoints)"

# CONES
# Each endpoint is driven by a copy of its cone, and each new register that a
# cone reaches adds its own cone as a further endpoint.
set new_insts {}
set new_nets {}
set new_registers {}
set unlisted {}
set direct_ports {}
array set copied {}
set listed [lmap sink $sinks { register_base [lindex $sink 1] }]
set swept_nets {}
set endpoint_pins {}
set rewired {}
set reused_nets 0
if {$eco(reuse)} {
    index_layout_nets
}
for {set index 0} {$index < [llength $sinks]} {incr index} {
    lassign [lindex $sinks $index] kind inst pin net
    if {$kind eq "register" && ![dict exists $registers [register_base $inst]]} {
        new_register $inst
    }
    set term [layout_sink $kind $inst $pin]
    lappend endpoint_pins [term_name $term]
    set source [copy_net $net]
    set head [sink_head $term]
    set old [$head getNet]
    if {$old eq $source} {
        puts "ECO endpoint [term_name $term] keeps its net [$source getName]"
        continue
    }
    if {[string match *dbBTerm* $head]} {
        # An output port without a buffer gets one, because a port keeps its own net.
        set driver [driver_of $old]
        if {$driver ne ""} {
            $driver disconnect
            set dead [odb::dbNet_create $block [new_name net dead_$inst]]
            $driver connect $dead
            lappend swept_nets [$dead getName]
        }
        set buffer [new_inst $eco(buffer) port_$inst]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $old
        lappend rewired "[term_name $term] from a new buffer on [$source getName]"
        continue
    }
    if {$old ne "NULL"} {
        $head disconnect
        lappend swept_nets [$old getName]
    }
    $head connect $source
    lappend rewired "[term_name $term] from [$source getName] at [term_name $head]"
}
puts "ECO [llength $new_insts] cells and [llength $new_registers] registers copied for [llength $sinks] endpoints, $reused_nets nets of the layout reused"
foreach inst $unlisted {
    puts "WARNING: new register $inst is not among the endpoints; its cone was copied as it feeds one"
}
set orphans [lmap base [dict keys $patched] {
    expr {[dict exists $registers $base] ? [continue] : [dict get $patched $base]}
}]
foreach inst $orphans {
    puts "WARNING: new register $inst feeds no endpoint and is left out"
}

# SWEEP
# Cells whose outputs drive nothing are removed, and then their own drivers in
# turn.
set removed {}
set queue $swept_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [sinks_of $net]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach pin_net $outputs {
        odb::dbNet_destroy $pin_net
    }
    lappend queue {*}[lsort -unique [lmap pin_net $inputs { $pin_net getName }]]
}
puts "ECO [llength $removed] dead cells removed"

# Dead cells that the edit did not make are only listed.
set idle [lmap inst [$block getInsts] { expr {[sweepable $inst] ? [$inst getName] : [continue]} }]
foreach name $idle {
    puts "WARNING: $name drove nothing before the edit and stays"
}

# PLACES
# Each new cell starts at the centre of what it connects to: the driver of
# an existing net it reads, the loads of a new net it drives, and the other
# new cells on its nets as they stand. Clock, scan enable and scan input are
# not joined yet and so do not count.
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set new_net_names [dict create]
foreach net $new_nets {
    dict set new_net_names [$net getName] 1
}
set place [dict create]
foreach inst $new_insts {
    dict set place [$inst getName] {}
}
proc anchors {inst} {
    set points {}
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[dict exists $::new_net_names [$net getName]]} {
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                if {$term eq $iterm} continue
                if {[string match *dbBTerm* $term]} {
                    lappend points [centre_of $term]
                } elseif {[dict exists $::is_new [[$term getInst] getName]]} {
                    lappend peers [[$term getInst] getName]
                } else {
                    lappend points [centre_of [$term getInst]]
                }
            }
        } elseif {![$iterm isOutputSignal]} {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            if {[string match *dbBTerm* $driver]} {
                lappend points [centre_of $driver]
            } elseif {[dict exists $::is_new [[$driver getInst] getName]]} {
                lappend peers [[$driver getInst] getName]
            } else {
                lappend points [centre_of [$driver getInst]]
            }
        } else {
            foreach term [sinks_of $net] {
                lappend points [expr {[string match *dbBTerm* $term] ? [centre_of $term] : [centre_of [$term getInst]]}]
            }
        }
    }
    return [list $points $peers]
}
set links [dict create]
foreach inst $new_insts {
    dict set links [$inst getName] [anchors $inst]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name link} $links {
        lassign $link points peers
        foreach peer $peers {
            if {[dict get $place $peer] ne ""} {
                lappend points [dict get $place $peer]
            }
        }
        if {![llength $points]} {
            dict set next $name [dict get $place $name]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set place $next
}
foreach inst $new_insts {
    set point [dict get $place [$inst getName]]
    if {$point eq ""} {
        set point $middle
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE OF NEW REGISTERS
# The clock comes from the leaf of its gate's tree whose driver is nearest,
# and scan enable from the nearest driver of scan enable loads.
proc tree_nets {net pin} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads 0
        foreach iterm [sinks_of $net] {
            if {[string match *dbBTerm* $iterm]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
                incr loads
            }
        }
        if {$loads} {
            lappend found $net
        }
    }
    return $found
}

proc nearest_net {nets point} {
    set best ""
    set least 1e18
    foreach net $nets {
        set driver [driver_of $net]
        set at [expr {[string match *dbBTerm* $driver] ? [centre_of $driver] : [centre_of [$driver getInst]]}]
        set gap [distance $at $point]
        if {$gap < $least} {
            set least $gap
            set best $net
        }
    }
    return $best
}

# The leaf of a gate's tree nearest to a point, and the domains of the
# registers on a leaf.
proc gate_leaf {gate name point} {
    set root [[ord::get_db_block] findInst $gate]
    if {$root eq "NULL"} {
        fail "$name is clocked by $gate, which the layout does not have"
    }
    set output ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set leaves [tree_nets $output CLK]
    if {![llength $leaves]} {
        fail "the tree of $gate has no register leaf for $name"
    }
    return [nearest_net $leaves $point]
}

proc leaf_domains {leaf} {
    set clocks {}
    foreach iterm [$leaf getITerms] {
        set peer [plain [[$iterm getInst] getName]]
        if {[dict exists $::domain $peer]} {
            lappend clocks [dict get $::domain $peer]
        }
    }
    return [lsort -unique $clocks]
}

set scan_en_nets [tree_nets [[$block findBTerm scan_en] getNet] SE]
set stitched {}
foreach register $new_registers {
    set name [$register getName]
    set point [centre_of $register]
    set gate [netlist_clock_root [netlist_net [plain $name] CLK]]
    set leaf [gate_leaf $gate $name $point]
    [$register findITerm CLK] connect $leaf
    [$register findITerm SE] connect [nearest_net $scan_en_nets $point]
    set clocks [leaf_domains $leaf]
    if {[llength $clocks] != 1} {
        fail "the clock leaf [$leaf getName] of $name has domains {$clocks}"
    }
    dict set domain [plain $name] [lindex $clocks 0]
    puts "ECO $name: clock [$leaf getName] under $gate ([lindex $clocks 0]), scan enable [[[$register findITerm SE] getNet] getName]"
}

# A register that changes its gate keeps its place and its chain, and takes
# the nearest leaf of the new gate's tree, which must be in its own domain.
foreach entry $reclocked {
    lassign $entry register gate was
    set name [$register getName]
    set leaf [gate_leaf $gate $name [centre_of $register]]
    set clocks [leaf_domains $leaf]
    if {$clocks ne [list [dict get $domain [plain $name]]]} {
        fail "the clock leaf [$leaf getName] of $name has domains {$clocks}"
    }
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
    puts "ECO $name: clock moves from $was to [$leaf getName] under $gate"
}

# STITCH
# A new register goes between two neighbouring flops of a chain in its own
# domain, where the two are nearest to it, so that no chain changes domain
# anew. The stages of a synchronizer are not parted, and no chain grows past
# the balance limit.
proc chain_lengths {chains} {
    return [lmap members $chains { chain_flops $members }]
}
foreach register $new_registers {
    set name [$register getName]
    set point [centre_of $register]
    if {[regexp {\.stage[123]} $name]} {
        fail "new register $name is a synchronizer stage; a new crossing is out of the ECO's reach"
    }
    set lengths [chain_lengths $chains]
    set best ""
    set least 1e18
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
        if {[tcl::mathfunc::max {*}$trial] > (1.0 + $flow(chain_balance)) * [tcl::mathfunc::min {*}$trial]} continue
        set members [lindex $chains $chain]
        for {set position 1} {$position < [llength $members]} {incr position} {
            set before_inst [lindex $members $position-1]
            set after_inst [lindex $members $position]
            if {![string match SDFH* [[$before_inst getMaster] getName]] || ![string match SDFH* [[$after_inst getMaster] getName]]} continue
            set own [dict get $domain [plain $name]]
            if {[dict get $domain [plain [$before_inst getName]]] ne $own ||
                [dict get $domain [plain [$after_inst getName]]] ne $own} continue
            if {[string match {*.stage1*} [$before_inst getName]]} continue
            set gap [expr {[distance $point [centre_of $before_inst]] + [distance $point [centre_of $after_inst]]}]
            if {$gap < $least} {
                set least $gap
                set best [list $chain $position]
            }
        }
    }
    if {$best eq ""} {
        fail "no place in a [dict get $domain [plain $name]] chain for $name"
    }
    lassign $best chain position
    set members [lindex $chains $chain]
    set after_inst [lindex $members $position]
    set si [$after_inst findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$register findITerm SI] connect $link
    $si connect [[$register findITerm QN] getNet]
    lset chains $chain [linsert $members $position $register]
    lappend stitched $after_inst
}

# Every chain is traced again and written out in the release's form.
set chains_file [open $flow(build)/chains.txt w]
puts $chains_file "chain\tposition\tcell\tinstance\tclock"
set stitch_lines {}
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    lassign [trace_chain $block $chain] members problem
    if {$problem ne ""} {
        fail "after stitching: $problem"
    }
    if {$members ne [lindex $chains $chain]} {
        fail "chain $chain in the layout differs from the stitched order"
    }
    set position 0
    foreach inst $members {
        set name [$inst getName]
        puts $chains_file "$chain\t$position\t[[$inst getMaster] getName]\t[plain $name]\t[dict get $domain [plain $name]]"
        if {$inst in $new_registers} {
            lappend stitch_lines [format "%-48s chain %2d position %4d between %s and %s" $name $chain $position \
                [[lindex $members $position-1] getName] [[lindex $members $position+1] getName]]
        }
        incr position
    }
    if {[string match {*.stage1*} [[lindex $members end] getName]]} {
        fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }
}
close $chains_file
set lengths [chain_lengths $chains]
puts "ECO chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# OPEN INPUTS
set open_pins {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend open_pins [term_name $iterm]
        }
    }
}
foreach net $new_nets {
    if {![llength [sinks_of $net]]} {
        puts "WARNING: new net [$net getName] drives nothing"
    }
}
if {[llength $open_pins]} {
    fail "[llength $open_pins] inputs of new cells are open, such as [lindex $open_pins 0]"
}
global_connect

# LEGAL PLACES
# Only new and resized cells may move. Every other cell is locked for the
# legalizer and gets its own status back afterwards.
proc legalize {movable} {
    set free [dict create]
    foreach name $movable {
        dict set free $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize [lmap inst $new_insts { $inst getName }]

# The step that moved a cell of the release is kept as the reason.
set move_reasons [dict create]
proc note_moves {changes step} {
    foreach name [dict get $changes moved] {
        if {$name ni [dict get $changes added] && ![dict exists $::move_reasons $name]} {
            dict set ::move_reasons $name $step
        }
    }
}

# REPAIR
# Repair reaches only the new and rewired logic: every other cell and net is
# held by dont_touch until it ends, and the clock nets throughout.
set edited [layout_changes $before [layout_state]]
note_moves $edited "legalizing the new cells"
set touched_cells [dict create]
foreach name [dict get $edited added] {
    dict set touched_cells $name 1
}
foreach name [dict get $edited nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $touched_cells [$inst getName]]} continue
        if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$iterm isInputSignal] &&
            [$net getSigType] ne "CLOCK" && ![string match u_*clk_mux.* [$inst getName]]} {
            set was [dict get $before nets]
            if {![dict exists $was $name] || [term_name $iterm] ni [dict get $was $name]} {
                dict set touched_cells [$inst getName] 1
            }
        }
    }
}
set touched_nets [dict create]
foreach name [dict get $edited nets] {
    if {[[$block findNet $name] getSigType] ne "CLOCK"} {
        dict set touched_nets $name 1
    }
}

# A new register loads its clock leaf, so the other registers and gates on
# that leaf are clocked a little later. Their data inputs are freed too, so
# that hold repair can mend what that costs.
set clock_sinks {}
foreach name [dict get $edited nets] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [dict exists $touched_cells [$inst getName]]} continue
        foreach pin {D SI ENA} {
            set input [$inst findITerm $pin]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} continue
            dict set touched_nets [[$input getNet] getName] 1
            lappend clock_sinks [term_name $input]
        }
    }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $touched_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "ECO repair on [dict size $touched_cells] cells and [dict size $touched_nets] nets"

set end_names [lsort -unique [concat $endpoint_pins [lmap inst $stitched { string cat [$inst getName] /SI }] \
    [lmap register $new_registers { string cat [$register getName] /SI }] $clock_sinks]]
set touched_ends [timing_terms $end_names]

estimate_parasitics -placement
set slack_edited [corner_slacks]
set slack_edited_ends [corner_slacks $touched_ends]

# The repair sizes and buffers, but swaps no pins and rebuilds or clones no
# logic, so that the new cones stay copies of the patched netlist's.
repair_design
repair_timing -setup -setup_margin $flow(setup_margin) -skip_pin_swap -skip_gate_cloning
set buffers [get_lib_cells */BUFx*_ASAP7_75t_*]
set_dont_use $buffers
unset_dont_use [get_lib_cells $flow(hold_cells)]
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $buffers
set_dont_use $flow(dont_use)

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The repair's buffers take the ECO's prefix too, so that every added cell
# but the new registers can be told by its name.
set repaired [layout_changes $before [layout_state]]
note_moves $repaired "timing repair"
foreach name [dict get $repaired added] {
    set inst [$block findInst $name]
    if {![string match $eco(prefix)* $name] && ![[$inst getMaster] isSequential]} {
        $inst rename [new_name inst $name]
    }
}
set repaired [layout_changes $before [layout_state]]

# The repair may nudge a neighbour aside for a larger or added cell. Every
# cell of the release goes back to its place, and the legalizer finds room
# for the new and resized cells instead.
set restored 0
foreach name [dict get $repaired moved] {
    if {$name in [dict get $repaired added]} continue
    lassign [dict get $before cells $name] master location orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
}
puts "ECO $restored cells of the release put back after the repair"
legalize [concat [dict get $repaired added] [dict get $repaired resized]]
estimate_parasitics -placement
set slack_repaired [corner_slacks]
set slack_repaired_ends [corner_slacks $touched_ends]
check_placement -verbose -report_file_name $dir/check_placement_eco.rpt

# CONE CHECK
# A wrong pin, a lost inversion or an open input ends the run here.
if {[llength [info procs layout_case]]} {
    layout_case
}
set cone_faults {}
array set cone_checked {}
foreach sink $sinks {
    lassign $sink kind inst pin net
    set term [layout_sink $kind $inst $pin]
    same_cone [$term getNet] $net [term_name $term]
}
set now_open [open_inputs]
foreach name $now_open {
    if {$name ni $release_open} {
        lappend cone_faults "$name is open"
    }
}
if {[llength $cone_faults]} {
    foreach fault [lrange $cone_faults 0 19] {
        puts "ERROR: $fault"
    }
    fail "[llength $cone_faults] faults in the copied cones"
}
puts "ECO cones of [llength $sinks] endpoints match the patched netlist, [array size cone_checked] nets compared"

# ROUTES
# Nets that are new or whose pins changed or moved lose their wires, and the
# global routes of all of them are updated.
set changes [layout_changes $before [layout_state]]
note_moves $changes "legalizing the repaired cells"
set moved_old [lmap name [dict get $changes moved] { expr {$name in [dict get $changes added] ? [continue] : $name} }]
set rerouted 0
foreach name [dict get $changes nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
set unguided [lmap name [dict get $changes nets] {
    expr {[llength [[$block findNet $name] getGuides]] ? [continue] : $name}
}]
foreach name $unguided {
    puts "WARNING: net $name has no global route"
}

# REPORT
set registers_new [lmap register $new_registers { $register getName }]
set resized_lines [lmap name [dict get $changes resized] {
    string cat $name " " [lindex [dict get $before cells $name] 0] " -> " [[[$block findInst $name] getMaster] getName]
}]
set moved_lines [lmap name $moved_old {
    set reason [dict get $move_reasons $name]
    if {$name in [dict get $changes resized]} {
        append reason ", resized"
    }
    string cat $name " from " [lindex [dict get $before cells $name] 1] " to " [[$block findInst $name] getLocation] " by " $reason
}]
set channel [open $dir/eco_patch.txt w]
puts $channel "netlist $eco(netlist)"
puts $channel "endpoints [llength $sinks] ([llength $unlisted] new registers not listed)"
puts $channel "cells_added [llength [dict get $changes added]]"
puts $channel "cells_removed [llength [dict get $changes removed]]"
puts $channel "cells_resized [llength [dict get $changes resized]]"
puts $channel "cells_moved [llength $moved_old]"
puts $channel "nets_rerouted $rerouted"
puts $channel "nets_removed [llength [dict get $changes removed_nets]]"
puts $channel "new_registers [llength $registers_new]"
puts $channel "ports_without_buffer [llength [lsort -unique $direct_ports]]"
puts $channel ""
puts $channel [format "%-34s %9s %9s %9s %9s" "slack (ps)" setup_ss setup_ff hold_ss hold_ff]
puts $channel [slack_line "release, extracted" $slack_base]
puts $channel [slack_line "after edits, estimated" $slack_edited]
puts $channel [slack_line "after repair, estimated" $slack_repaired]
puts $channel [slack_line "endpoints after edits" $slack_edited_ends]
puts $channel [slack_line "endpoints after repair" $slack_repaired_ends]
foreach {title items} [list \
    "NEW REGISTERS AND THEIR PLACE IN THE CHAINS" $stitch_lines \
    "ENDPOINTS" $rewired \
    "CELLS ADDED" [lmap name [dict get $changes added] { string cat $name " " [[[$block findInst $name] getMaster] getName] }] \
    "CELLS REMOVED" [lmap name [dict get $changes removed] { string cat $name " " [lindex [dict get $before cells $name] 0] }] \
    "CELLS RESIZED" $resized_lines \
    "OLD CELLS MOVED" $moved_lines \
    "REGISTERS NOT IN THE PATCHED NETLIST" $dropped \
    "NEW REGISTERS NOT LISTED AS ENDPOINTS" $unlisted \
    "NEW REGISTERS LEFT OUT, FEEDING NO ENDPOINT" $orphans \
    "CELLS THAT DROVE NOTHING IN THE RELEASE, KEPT" $idle \
    "PORTS READ WITHOUT THEIR BUFFER" [lsort -unique $direct_ports] \
    "NETS REROUTED" [dict get $changes nets]] {
    puts $channel ""
    puts $channel "# $title"
    foreach item $items {
        puts $channel $item
    }
}
close $channel

# The endpoints and the release's cells, for the final report.
set channel [open $dir/eco_endpoints.txt w]
puts $channel [join $end_names \n]
close $channel
set channel [open $dir/eco_frozen_except.txt w]
foreach name [lsort -unique [concat [dict get $changes removed] [dict get $changes resized] $moved_old]] {
    puts $channel $name
}
close $channel
set channel [open $dir/eco_release_cells.txt w]
dict for {name state} [dict get $before cells] {
    puts $channel [list $name {*}$state]
}
close $channel

foreach key {added removed resized} {
    puts "ECO cells $key: [llength [dict get $changes $key]]"
}
puts "ECO old cells moved: [llength $moved_old]"
puts "ECO nets rerouted: $rerouted"
puts "ECO slack release $slack_base"
puts "ECO slack after repair $slack_repaired, at the endpoints $slack_repaired_ends"

save_stage eco_1_patch
