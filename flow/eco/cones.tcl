# NEW OBJECTS
proc new_name {kind name} {
    set name $::eco(prefix)[string map {[ _ ] _ \\ {}} $name]
    set block [ord::get_db_block]
    set find [expr {$kind eq "inst" ? "findInst" : "findNet"}]
    set unique $name
    set count 0
    while {[$block $find $unique] ne "NULL"} {
        set unique ${name}_[incr count]
    }
    return $unique
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [new_name net $name]]
    lappend ::new_nets $net
    return $net
}

proc new_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [new_name inst $name]]
    lappend ::new_insts $inst
    return $inst
}

# CONES
# A net of the patched netlist is found in the layout at the cone's leaves:
# register outputs by register name, input ports behind their buffer, macro
# and clock gate outputs by instance name, and constants on a tie cell. Every
# other driver is copied with its whole fan-in.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name in the layout"
    }
    set net [$bterm getNet]
    # With reuse on, the logic reads the last net of the chain of single
    # buffers behind the port, hold buffers included.
    if {$::eco(reuse)} {
        set head $net
        while 1 {
            set loads [sinks_of $net]
            if {[llength $loads] != 1 || ![string match *dbITerm* [lindex $loads 0]] || ![is_buffer [[lindex $loads 0] getInst]]} break
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        if {$net eq $head} {
            lappend ::direct_ports $name
        }
        return $net
    }
    set loads [sinks_of $net]
    if {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]] &&
        [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend ::direct_ports $name
    return $net
}

proc tie_net {value} {
    if {![info exists ::copied(1'b$value)]} {
        set tie [new_inst [dict get $::eco(tie_cells) $value] tie_$value]
        set net [new_net tie_$value]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        set ::copied(1'b$value) $net
    }
    return $::copied(1'b$value)
}

proc copy_net {net} {
    if {[info exists ::copied($net)]} {
        return $::copied($net)
    }
    if {[string match {1'b[01]} $net]} {
        return [tie_net [string index $net end]]
    }
    if {![info exists ::netlist_driver($net)]} {
        if {[info exists ::netlist_alias($net)]} {
            set ::copied($net) [copy_net $::netlist_alias($net)]
        } elseif {[info exists ::netlist_port($net)] && $::netlist_port($net) eq "input"} {
            set ::copied($net) [port_net $net]
        } else {
            fail "net $net of the patched netlist has no driver"
        }
        return $::copied($net)
    }
    lassign $::netlist_driver($net) inst pin
    set master $::netlist_master($inst)
    set block [ord::get_db_block]
    if {$::eco(reuse) && ![is_flop_master $master] && ![string match ICG* $master] &&
        ![[[ord::get_db] findMaster $master] isBlock]} {
        set same [layout_net_like $net]
        if {$same eq ""} {
            set same [layout_net_in_place $inst $pin]
        }
        if {$same ne ""} {
            set ::copied($net) $same
            incr ::reused_nets
            return $same
        }
    }
    if {[is_flop_master $master]} {
        set base [register_base $inst]
        if {[dict exists $::registers $base]} {
            set iterm [[dict get $::registers $base] findITerm $pin]
        } else {
            set iterm [[new_register $inst] findITerm $pin]
        }
        if {$iterm eq "NULL"} {
            fail "register $base has no pin $pin in the layout"
        }
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [new_net ${base}_$pin]
        }
        set ::copied($net) [$iterm getNet]
    } elseif {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
        set kept [$block findInst $inst]
        if {$kept eq "NULL"} {
            fail "$inst of the patched netlist is not in the layout; a new clock gate or macro is out of the ECO's reach"
        }
        set ::copied($net) [[$kept findITerm $pin] getNet]
    } else {
        copy_cell $inst
    }
    return $::copied($net)
}

proc copy_cell {inst} {
    set master $::netlist_master($inst)
    set copy [new_inst $master $inst]
    set inputs {}
    foreach {pin net} $::netlist_pins($inst) {
        if {[netlist_pin_direction $master $pin] eq "OUTPUT"} {
            set ::copied($net) [new_net $net]
            [$copy findITerm $pin] connect $::copied($net)
        } else {
            lappend inputs $pin $net
        }
    }
    foreach {pin net} $inputs {
        [$copy findITerm $pin] connect [copy_net $net]
    }
}

# REUSE
# With reuse on, a net of the patched netlist whose logic the layout already
# has, gate for gate down to the same registers, ports, gates and macros, is
# taken from the layout instead of copied. Only the logic that the patch
# changed is then added, and the cells that other logic shares are not
# doubled. Buffers and inverter pairs are passed on both sides, as in the
# cone check, and a cell's size and threshold do not count.
proc intern_key {text} {
    if {![info exists ::key_ids($text)]} {
        set ::key_ids($text) [array size ::key_ids]
    }
    return $::key_ids($text)
}

proc leaf_key {kind name pin} {
    return [intern_key "$kind $name $pin"]
}

proc netlist_key {net} {
    if {[info exists ::netlist_keys($net)]} {
        return $::netlist_keys($net)
    }
    lassign [netlist_driver_past_buffers $net] inst pin
    if {$inst eq ""} {
        if {[string match {1'b[01]} $pin]} {
            set key [leaf_key const [string index $pin end] {}]
        } else {
            set key [leaf_key port $pin {}]
        }
    } else {
        set master $::netlist_master($inst)
        if {[is_flop_master $master]} {
            set key [leaf_key register [register_base $inst] $pin]
        } elseif {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
            set key [leaf_key cell $inst $pin]
        } else {
            set text "[cell_function $master] $pin"
            foreach {input input_net} [lsort -stride 2 -index 0 $::netlist_pins($inst)] {
                if {[netlist_pin_direction $master $input] eq "OUTPUT"} continue
                append text " $input=[netlist_key $input_net]"
            }
            set key [intern_key $text]
        }
    }
    set ::netlist_keys($net) $key
    return $key
}

proc layout_key {net} {
    set name [$net getName]
    if {[info exists ::layout_keys($name)]} {
        return $::layout_keys($name)
    }
    set driver [layout_driver $net]
    if {$driver eq ""} {
        set key [leaf_key none $name {}]
    } elseif {[string match *dbBTerm* $driver]} {
        set key [leaf_key port [$driver getName] {}]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        set function [cell_function $master]
        if {[$inst isDoNotTouch] && [string match $::eco(spare_prefix)* [$inst getName]]} {
            set key [leaf_key none $name {}]
        } elseif {[is_flop_master $master]} {
            set key [leaf_key register [register_base [plain [$inst getName]]] $pin]
        } elseif {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
            set key [leaf_key cell [plain [$inst getName]] $pin]
        } elseif {$function in {TIEHI TIELO}} {
            set key [leaf_key const [expr {$function eq "TIEHI"}] {}]
        } else {
            set text "$function $pin"
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
            foreach {input input_net} [lsort -stride 2 -index 0 $inputs] {
                append text " $input=[expr {$input_net eq "NULL" ? "open" : [layout_key $input_net]}]"
            }
            set key [intern_key $text]
        }
    }
    set ::layout_keys($name) $key
    return $key
}

# Every signal net of the layout as it stands before the edit, by its key.
proc index_layout_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
        set key [layout_key $net]
        if {![info exists ::layout_by_key($key)]} {
            set ::layout_by_key($key) $net
        }
    }
    puts "ECO [array size ::layout_by_key] logic nets of the layout indexed for reuse"
}

proc layout_net_like {net} {
    set key [netlist_key $net]
    if {[info exists ::layout_by_key($key)]} {
        return $::layout_by_key($key)
    }
    return ""
}

# A gate that the layout keeps under its own name, with the same function and
# inputs whose logic matches the patched netlist's as the layout now stands,
# lends its output. This finds a gate of the start whose input an earlier
# endpoint has moved, which the index of the unedited layout cannot.
proc layout_net_in_place {inst pin} {
    set kept [[ord::get_db_block] findInst [escaped $inst]]
    if {$kept eq "NULL"} {
        return ""
    }
    set function [cell_function [[$kept getMaster] getName]]
    if {$function ne [cell_function $::netlist_master($inst)]} {
        return ""
    }
    set inputs {}
    foreach iterm [$kept getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set text "$function $pin"
    foreach {input net} [lsort -stride 2 -index 0 $inputs] {
        append text " $input=[expr {$net eq "NULL" ? "open" : [layout_key $net]}]"
    }
    set output [$kept findITerm $pin]
    if {[intern_key $text] != [netlist_key [netlist_net $inst $pin]] || $output eq "NULL"} {
        return ""
    }
    return [$output getNet]
}

# A new register is made as its scan twin, with its D cone queued as a further
# endpoint. Clock, scan enable and scan input are joined once it is placed.
proc new_register {inst} {
    set master $::netlist_master($inst)
    set twin ""
    foreach {flop scan} $::flow(scan_twin) {
        if {[string match ${flop}_* $master]} {
            set twin [string map [list $flop $scan] $master]
        }
    }
    if {$twin eq ""} {
        fail "$inst is a $master, which has no scan twin"
    }
    set cell [[ord::get_db] findMaster $twin]
    set register [odb::dbInst_create [ord::get_db_block] $cell [escaped $inst]]
    lappend ::new_insts $register
    lappend ::new_registers $register
    dict set ::registers [register_base $inst] $register
    set output [netlist_net $inst QN]
    set net [new_net [expr {$output eq "" ? "[register_base $inst]_QN" : $output}]]
    [$register findITerm QN] connect $net
    if {$output ne ""} {
        set ::copied($output) $net
    }
    if {[register_base $inst] ni $::listed} {
        lappend ::sinks [list register $inst D [netlist_net $inst D]]
        lappend ::unlisted $inst
    }
    return $register
}

# ENDPOINT PINS
# The cone drives the endpoint through the hold and port buffers that stand in
# front of it alone, so that these keep their work. The net that fed them is
# left to the sweep.
proc sink_head {term} {
    while 1 {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [sinks_of $net]] != 1} break
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} break
        if {[$driver getInst] in $::new_insts} break
        set term [[$driver getInst] findITerm A]
    }
    return $term
}

proc layout_sink {kind inst pin} {
    set block [ord::get_db_block]
    switch $kind {
        register {
            return [[dict get $::registers [register_base $inst]] findITerm D]
        }
        port {
            set bterm [$block findBTerm $inst]
            if {$bterm eq "NULL"} {
                fail "no port $inst in the layout"
            }
            return $bterm
        }
        default {
            set kept [$block findInst $inst]
            if {$kept eq "NULL" || [$kept findITerm $pin] eq "NULL"} {
                fail "endpoint $inst/$pin is not in the layout"
            }
            return [$kept findITerm $pin]
        }
    }
}

# SWEEP
# Registers, macros, clock cells, ties that still drive, port buffers and
# cells held by dont_touch stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_physical_only [$master getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[string match u_*clk_mux.* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal] && [llength [sinks_of $net]]} {
            return 0
        }
    }
    return 1
}

# CLOCK GATES
# The cell that gives a register of the patched netlist its clock.
proc netlist_clock_root {net} {
    while {[info exists ::netlist_driver($net)]} {
        lassign $::netlist_driver($net) inst pin
        if {![string match BUF* $::netlist_master($inst)]} {
            return $inst
        }
        set net [netlist_net $inst A]
    }
    return $net
}

# CONE CHECK
# An endpoint is followed back through the layout and the patched netlist
# together. The cells must match by function and pin, and the leaves by
# register, port, macro or gate name and pin.
proc cell_function {master} {
    regsub {x[0-9p][0-9a-z]*_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

# Buffers and inverter pairs are passed on both sides, since the repair may
# add or remove either.
proc layout_driver {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        set function [cell_function [[$inst getMaster] getName]]
        if {$function in {BUF HB1 HB2 HB3 HB4}} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {$function ne "INV"} {
            return $driver
        }
        set inner [layout_driver [[$inst findITerm A] getNet]]
        if {$inner eq "" || [string match *dbBTerm* $inner] ||
            [cell_function [[[$inner getInst] getMaster] getName]] ne "INV"} {
            return $driver
        }
        set net [[[$inner getInst] findITerm A] getNet]
    }
    return ""
}

proc netlist_driver_past_buffers {net} {
    while 1 {
        while {[info exists ::netlist_alias($net)] && ![info exists ::netlist_driver($net)]} {
            set net $::netlist_alias($net)
        }
        if {![info exists ::netlist_driver($net)]} {
            return [list {} $net]
        }
        lassign $::netlist_driver($net) inst pin
        set function [cell_function $::netlist_master($inst)]
        if {$function eq "BUF"} {
            set net [netlist_net $inst A]
            continue
        }
        if {$function ne "INV"} {
            return [list $inst $pin]
        }
        lassign [netlist_driver_past_buffers [netlist_net $inst A]] inner
        if {$inner eq "" || [cell_function $::netlist_master($inner)] ne "INV"} {
            return [list $inst $pin]
        }
        set net [netlist_net $inner A]
    }
}

proc same_cone {net patched_net path} {
    set key "$net $patched_net"
    if {[info exists ::cone_checked($key)]} {
        return
    }
    set ::cone_checked($key) 1
    lassign [netlist_driver_past_buffers $patched_net] inst pin
    set driver [expr {$net eq "NULL" ? "" : [layout_driver $net]}]
    if {$inst eq ""} {
        if {[string match {1'b[01]} $pin]} {
            set want [expr {[string index $pin end] ? "TIEHI" : "TIELO"}]
            if {$driver eq "" || [string match *dbBTerm* $driver] ||
                [cell_function [[[$driver getInst] getMaster] getName]] ne $want} {
                lappend ::cone_faults "$path: not driven by a $want cell"
            }
        } elseif {$driver eq "" || ![string match *dbBTerm* $driver] || [$driver getName] ne $pin} {
            lappend ::cone_faults "$path: not driven by port $pin"
        }
        return
    }
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        lappend ::cone_faults "$path: driven by [expr {$driver eq "" ? "nothing" : [$driver getName]}], $inst/$pin wanted"
        return
    }
    set master $::netlist_master($inst)
    set cell [$driver getInst]
    set name [plain [$cell getName]]
    set pin_here [[$driver getMTerm] getName]
    if {[is_flop_master $master]} {
        if {[register_base $name] ne [register_base $inst] || $pin_here ne $pin} {
            lappend ::cone_faults "$path: driven by $name/$pin_here, register $inst/$pin wanted"
        }
        return
    }
    if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
        if {$name ne $inst || $pin_here ne $pin} {
            lappend ::cone_faults "$path: driven by $name/$pin_here, $inst/$pin wanted"
        }
        return
    }
    if {[cell_function [[$cell getMaster] getName]] ne [cell_function $master] || $pin_here ne $pin} {
        lappend ::cone_faults "$path: driven by $name/$pin_here ([[$cell getMaster] getName]), a [cell_function $master] like $inst/$pin wanted"
        return
    }
    foreach {input input_net} $::netlist_pins($inst) {
        if {[netlist_pin_direction $master $input] eq "OUTPUT"} continue
        set iterm [$cell findITerm $input]
        same_cone [$iterm getNet] $input_net "$path < $name/$input"
    }
}
