# PATCHED NETLIST
# The patched netlist is read as text, since the router holds only one design.
# It is flat, with one pin on a line, so each cell statement is read line by
# line. Pin directions come from the masters of the loaded libraries.
proc netlist_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

proc netlist_pin_direction {master pin} {
    if {![info exists ::netlist_direction($master,$pin)]} {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            fail "the patched netlist uses $master, which no library holds"
        }
        set mterm [$cell findMTerm $pin]
        if {$mterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        set ::netlist_direction($master,$pin) [$mterm getIoType]
    }
    return $::netlist_direction($master,$pin)
}

proc netlist_add_pin {inst master pin net} {
    lappend ::netlist_pins($inst) $pin $net
    if {[string match {1'b[01]} $net]} return
    if {[netlist_pin_direction $master $pin] eq "OUTPUT"} {
        if {[info exists ::netlist_driver($net)]} {
            fail "net $net of the patched netlist has two drivers"
        }
        set ::netlist_driver($net) [list $inst $pin]
    }
}

proc read_netlist {path} {
    array unset ::netlist_master
    array unset ::netlist_pins
    array unset ::netlist_driver
    array unset ::netlist_port
    array unset ::netlist_alias
    set channel [open $path]
    set inst ""
    while {[gets $channel line] >= 0} {
        if {$inst ne ""} {
            if {[regexp {^\s*\);} $line]} {
                set inst ""
            } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin value]} {
                set value [string trim $value]
                if {[string index $value 0] eq "\{"} {
                    # A bus pin lists its bits from the most significant down.
                    set bits [lmap bit [split [string trim $value "{} "] ,] { netlist_name $bit }]
                    set index [llength $bits]
                    foreach bit $bits {
                        incr index -1
                        netlist_add_pin $inst $master "$pin\[$index\]" $bit
                    }
                } elseif {$value ne ""} {
                    netlist_add_pin $inst $master $pin [netlist_name $value]
                }
            } else {
                fail "cannot read this line of $path: $line"
            }
        } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
            set name [netlist_name $name]
            if {$high eq ""} {
                set ::netlist_port($name) $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    set ::netlist_port($name\[$bit\]) $direction
                }
            }
        } elseif {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $line -> target source]} {
            set ::netlist_alias([netlist_name $target]) [netlist_name $source]
        } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master name]} {
            set inst [netlist_name $name]
            set ::netlist_master($inst) $master
            set ::netlist_pins($inst) {}
        }
    }
    close $channel
    puts "ECO [array size ::netlist_master] cells and [array size ::netlist_port] port bits in $path"
}

# The net that a pin of the patched netlist is on, or "".
proc netlist_net {inst pin} {
    foreach {name net} $::netlist_pins($inst) {
        if {$name eq $pin} {
            return $net
        }
    }
    return ""
}

# A register keeps its name up to the "$" that synthesis appends.
proc register_base {name} {
    return [lindex [split $name \$] 0]
}

proc is_flop_master {master} {
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}
