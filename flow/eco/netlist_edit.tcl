# Usage: tclsh flow/eco/netlist_edit.tcl NETLIST EDITS PATCHED ENDPOINTS
#
# The edits are Tcl commands on the synthesized netlist of the ECO's start:
#   cell MASTER NAME {PIN NET ...}   adds a cell, and a wire for each new net
#   pin INSTANCE PIN NET             moves a pin of a cell to another net
#   layout_pin INSTANCE PIN NET      moves a pin that only the layout has
# Cells left without a load are then removed. The ECO's endpoints are written
# alongside: each moved pin, a moved clock pin as a reclock of its register,
# and each new register.
lassign $argv netlist_path edits_path patched_path endpoints_path
if {$endpoints_path eq ""} {
    puts stderr "usage: tclsh netlist_edit.tcl NETLIST EDITS PATCHED ENDPOINTS"
    exit 2
}

proc fail {message} {
    puts stderr "netlist edit: $message"
    exit 1
}

proc plain {name} {
    return [expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}]
}

proc is_register {master} {
    return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# READ
# The netlist is flat, with one pin on a line, as synthesis writes it.
set channel [open $netlist_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set head {}
set order {}
set wires [dict create]
set inst ""
foreach line $lines {
    if {$inst ne ""} {
        if {[regexp {^\s*\);} $line]} {
            set inst ""
        } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
            set net [string trim $net]
            dict set pins($inst) $pin [expr {[string index $net 0] eq "\{" ? $net : [plain $net]}]
        } else {
            fail "cannot read this line of $netlist_path: $line"
        }
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master name]} {
        set inst [plain $name]
        set masters($inst) $master
        set pins($inst) {}
        lappend order $inst
    } elseif {[regexp {^\s*wire\s+(\S+)\s*;} $line -> net]} {
        dict set wires [plain $net] 1
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    } elseif {[regexp {^\s*(input|output)\s} $line] || [regexp {^\s*(module|\S+[,;]|/\*|$)} $line] || [regexp {^\s+\S} $line]} {
        lappend head $line
    } else {
        fail "cannot read this line of $netlist_path: $line"
    }
}
set ports [dict create]
foreach line $head {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
}
puts "netlist edit: [llength $order] cells in $netlist_path"

proc known_net {net} {
    return [expr {[dict exists $::wires $net] || [dict exists $::ports $net] || [string match {1'b[01]} $net]}]
}

# EDITS
set added {}
set moved {}
proc cell {master name connections} {
    if {[info exists ::masters($name)]} {
        fail "cell $name exists already"
    }
    if {[known_net $name]} {
        fail "cell $name has the name of a net"
    }
    set ::masters($name) $master
    set ::pins($name) {}
    foreach {pin net} $connections {
        if {![known_net $net]} {
            dict set ::wires $net 1
            lappend ::new_wires $net
        }
        dict set ::pins($name) $pin $net
    }
    lappend ::order $name
    lappend ::added $name
}

proc pin {inst name net} {
    if {![info exists ::masters($inst)]} {
        fail "no cell $inst"
    }
    if {![dict exists $::pins($inst) $name]} {
        fail "cell $inst has no pin $name"
    }
    dict set ::pins($inst) $name $net
    lappend ::moved [list $inst $name]
}

# A pin that only the start's layout has, where it holds the netlist's logic
# in another form, is listed with the net of this netlist that it must take.
set layout_pins {}
proc layout_pin {inst name net} {
    if {[info exists ::masters($inst)]} {
        fail "$inst is a cell of the netlist; move its pin with pin"
    }
    lappend ::layout_pins [list $inst $name $net]
}

set new_wires {}
source $edits_path

# Every net must have a driver once the edits are in. A bus pin, which only
# the macros have, lists its bits from the most significant down, and the
# macros' outputs end in _out.
set output_pins {Y QN Q CON SN GCLK H L}
proc pin_nets {value} {
    if {[string index $value 0] ne "\{"} {
        return [list $value]
    }
    return [lmap bit [split [string trim $value "{} "] ,] { plain [string trim $bit] }]
}
proc is_output {name} {
    return [expr {$name in $::output_pins || [string match *_out $name]}]
}
set drivers [dict create]
set loads [dict create]
foreach inst $order {
    dict for {name value} $pins($inst) {
        foreach net [pin_nets $value] {
            if {[is_output $name]} {
                if {[dict exists $drivers $net]} {
                    fail "net $net has two drivers"
                }
                dict set drivers $net $inst
            } else {
                dict lappend loads $net $inst
            }
        }
    }
}
foreach {inst name} [concat {*}$moved] {
    set net [dict get $pins($inst) $name]
    if {![dict exists $drivers $net] && ![dict exists $ports $net]} {
        fail "pin $inst/$name is moved to $net, which nothing drives"
    }
}
foreach net $new_wires {
    if {![dict exists $drivers $net]} {
        fail "new net $net has no driver"
    }
    if {[info exists masters($net)]} {
        fail "new net $net has the name of a cell"
    }
}

# SWEEP
# Gates whose outputs drive nothing are removed, and then their drivers in
# turn. Registers, clock gates, macros and ties stay.
proc sweepable {inst} {
    set master $::masters($inst)
    return [expr {![is_register $master] && ![string match ICG* $master] && ![string match TIE* $master] &&
        [string match *_ASAP7_* $master]}]
}
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $order {
        if {[info exists gone($inst)] || ![sweepable $inst]} continue
        set used 0
        dict for {name net} $pins($inst) {
            if {$name in $output_pins && ([dict exists $loads $net] || [dict exists $ports $net])} {
                set used 1
            }
        }
        if {$used} continue
        set gone($inst) 1
        lappend removed $inst
        set changed 1
        dict for {name net} $pins($inst) {
            if {$name in $output_pins} {
                dict unset drivers $net
                dict unset wires $net
            } elseif {[dict exists $loads $net]} {
                set rest [lsearch -all -inline -not -exact [dict get $loads $net] $inst]
                if {[llength $rest]} {
                    dict set loads $net $rest
                } else {
                    dict unset loads $net
                }
            }
        }
    }
}
foreach inst $removed {
    puts "netlist edit: $inst ($masters($inst)) removed"
}
puts "netlist edit: [llength $added] cells added, [llength $moved] pins moved, [llength $removed] cells removed"

# WRITE
proc escape {name} {
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}
set channel [open $patched_path w]
foreach line $head {
    puts $channel $line
}
foreach net [dict keys $wires] {
    if {![dict exists $ports $net]} {
        puts $channel "  wire [escape $net];"
    }
}
foreach inst $order {
    if {[info exists gone($inst)]} continue
    puts $channel "  $masters($inst) [escape $inst] ("
    set entries [dict keys $pins($inst)]
    set last [lindex $entries end]
    dict for {name net} $pins($inst) {
        set separator [expr {$name eq $last ? "" : ","}]
        set text [expr {[dict exists $ports $net] || [string match {1'b[01]} $net] || [string index $net 0] eq "\{" ? $net : [escape $net]}]
        puts $channel "    .$name\([string trim $text]\)$separator"
    }
    puts $channel "  );"
}
puts $channel "endmodule"
close $channel

# ENDPOINTS
set channel [open $endpoints_path w]
set listed [dict create]
foreach entry $moved {
    lassign $entry inst name
    if {[is_register $masters($inst)]} {
        set base [lindex [split $inst \$] 0]
        set line [expr {$name eq "CLK" ? "$base reclock" : $base}]
        if {$name eq "D" && [dict exists $listed "$base reclock"]} continue
        if {$name eq "CLK" && [dict exists $listed $base]} {
            fail "move the clock pin of $base ahead of its D pin"
        }
    } else {
        set line $inst/$name
    }
    if {![dict exists $listed $line]} {
        dict set listed $line 1
        puts $channel $line
    }
}
foreach inst $added {
    if {[is_register $masters($inst)]} {
        puts $channel [lindex [split $inst \$] 0]
    }
}
foreach entry $layout_pins {
    lassign $entry inst name net
    if {![dict exists $drivers $net]} {
        fail "layout pin $inst/$name takes $net, which nothing drives"
    }
    puts $channel "$inst/$name $net"
}
close $channel
