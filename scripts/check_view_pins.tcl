lassign $argv lef_file order_file def_file
if {$def_file eq ""} {
    puts "usage: tclsh check_view_pins.tcl LEF PIN_ORDER_CSV DEF"
    exit 1
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

foreach file [list $lef_file $order_file $def_file] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set faults {}
proc fault {message} {
    lappend ::faults $message
}

# Coordinates are kept in DEF database units, and a pin's place is the centre
# of its shape.
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc centre {rect} {
    lassign $rect x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
proc shown {point} {
    return [format "(%.3f, %.3f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# DEF
# Die, units and the PINS section. Every pin must be fixed or placed in the
# north orientation, the only one that the layout writes.
set channel [open $def_file]
set dbu ""
set die ""
set def_pins [dict create]
set statement ""
set in_pins 0
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {!$in_pins && ![regexp {^(UNITS|DIEAREA|PINS) } $line]} continue
    set text [regsub -all {\s+} [string trim $line] " "]
    if {!$in_pins} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $text -> dbu]} continue
        if {[string match DIEAREA* $text]} {
            if {![regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $text -> x1 y1 x2 y2]} {
                fail "$def_file:$number: unparsed die: $text"
            }
            set die [list $x1 $y1 $x2 $y2]
        }
        if {[regexp {^PINS \d+ ;$} $text]} {
            set in_pins 1
        }
        continue
    }
    if {$text eq "END PINS"} break
    append statement " " $text
    if {![string match {*;} $text]} continue

    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    if {[lindex $words 0] ne "-" || [lindex $words end] ne ";"} {
        fail "$def_file:$number: unparsed pin: [join $words]"
    }
    set name [lindex $words 1]
    set pin [dict create direction "" use SIGNAL shapes {}]
    set shapes {}
    set index 2
    while {$index < [llength $words] - 1} {
        set word [lindex $words $index]
        set next [lindex $words [expr {$index + 1}]]
        if {$word ne "+"} {
            fail "$def_file:$number: unparsed '$word' in pin $name"
        }
        switch -- $next {
            NET { incr index 3 }
            SPECIAL - PORT { incr index 2 }
            DIRECTION { dict set pin direction [lindex $words [expr {$index + 2}]]; incr index 3 }
            USE { dict set pin use [lindex $words [expr {$index + 2}]]; incr index 3 }
            LAYER {
                set part [lrange $words [expr {$index + 2}] [expr {$index + 10}]]
                if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} [join $part] -> layer x1 y1 x2 y2]} {
                    fail "$def_file:$number: unparsed shape in pin $name: [join $part]"
                }
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
                incr index 11
            }
            FIXED - PLACED - COVER {
                set part [lrange $words [expr {$index + 2}] [expr {$index + 6}]]
                if {![regexp {^\( (-?\d+) (-?\d+) \) (\S+)$} [join $part] -> x y orient]} {
                    fail "$def_file:$number: unparsed place of pin $name: [join $part]"
                }
                if {$orient ne "N"} {
                    fail "$def_file:$number: pin $name has orientation $orient, and only N is read"
                }
                foreach shape $shapes {
                    lassign $shape layer x1 y1 x2 y2
                    dict lappend pin shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
                set shapes {}
                incr index 7
            }
            default {
                fail "$def_file:$number: unparsed '+ $next' in pin $name"
            }
        }
    }
    if {[llength $shapes] || ![llength [dict get $pin shapes]]} {
        fail "$def_file: pin $name has a shape without a place"
    }
    dict set def_pins $name $pin
}
close $channel
if {!$in_pins || $dbu eq "" || $die eq ""} {
    fail "$def_file: units, die or PINS section not found"
}
if {![dict size $def_pins]} {
    fail "$def_file has no pins"
}

# LEF
set channel [open $lef_file]
set lef_units ""
set size ""
set lef_pins [dict create]
set section top
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set text [regsub -all {\s+} [string trim $line] " "]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    switch -regexp -matchvar match -- "$section $text" {
        {^top (VERSION|BUSBITCHARS|DIVIDERCHAR) } {}
        {^top UNITS$} { set section units }
        {^units DATABASE MICRONS (\d+) ;$} { set lef_units [lindex $match 1] }
        {^units END UNITS$} { set section top }
        {^top MACRO (\S+)$} {
            if {[lindex $match 1] ne $flow(top)} {
                fail "$lef_file:$number: macro [lindex $match 1] is not $flow(top)"
            }
            set section macro
        }
        {^macro (FOREIGN \S+ 0 0|CLASS BLOCK|ORIGIN 0 0) ;$} {}
        {^macro SIZE (\S+) BY (\S+) ;$} { set size [lrange $match 1 2] }
        {^macro PIN (\S+)$} {
            set name [lindex $match 1]
            set pin [dict create direction "" use SIGNAL shapes {}]
            set section pin
        }
        {^pin DIRECTION (\S+) ;$} { dict set pin direction [lindex $match 1] }
        {^pin USE (\S+) ;$} { dict set pin use [lindex $match 1] }
        {^pin PORT$} { set section port }
        {^port LAYER (\S+) ;$} { set layer [lindex $match 1] }
        {^port RECT (\S+) (\S+) (\S+) (\S+) ;$} {
            dict lappend pin shapes [list $layer {*}[lmap value [lrange $match 1 4] { to_dbu $value }]]
        }
        {^port END$} { set section pin }
        {^pin END (\S+)$} {
            if {[lindex $match 1] ne $name} {
                fail "$lef_file:$number: pin $name ends as [lindex $match 1]"
            }
            dict set lef_pins $name $pin
            set section macro
        }
        {^macro OBS$} { set section obstruction }
        {^obstruction (LAYER \S+|RECT \S+ \S+ \S+ \S+) ;$} {}
        {^obstruction END$} { set section macro }
        {^macro END (\S+)$} { set section done }
        {^done END LIBRARY$} { set section top }
        default {
            fail "$lef_file:$number: unparsed line: $text"
        }
    }
}
close $channel
if {$size eq "" || $lef_units eq "" || $section ne "top"} {
    fail "$lef_file: no complete macro with its size and units"
}
if {![dict size $lef_pins]} {
    fail "$lef_file has no pins"
}

# PIN ORDER
set channel [open $order_file]
set header [gets $channel]
if {$header ne "pin,edge,order,layer,x_um,y_um"} {
    fail "$order_file: unexpected header: $header"
}
set order_pins [dict create]
set number 1
while {[gets $channel line] >= 0} {
    incr number
    if {$line eq ""} continue
    set fields [split $line ,]
    lassign $fields name edge order layer x y
    if {[llength $fields] != 6 || ![string is integer -strict $order] || ![string is double -strict $x] ||
        ![string is double -strict $y] || $edge ni {north south east west}} {
        fail "$order_file:$number: unparsed line: $line"
    }
    if {[dict exists $order_pins $name]} {
        fault "$name is listed twice in $order_file"
    }
    dict set order_pins $name [dict create edge $edge order $order layer $layer point [list [to_dbu $x] [to_dbu $y]]]
}
close $channel

# DIE
# The fixed outline is the core with its space on every side.
set die_width [to_dbu [expr {[lindex $flow(core_size) 0] + 2 * $flow(core_space)}]]
set die_height [to_dbu [expr {[lindex $flow(core_size) 1] + 2 * $flow(core_space)}]]
set die_microns [lmap value [list $die_width $die_height] { format %.3f [expr {$value / double($dbu)}] }]
set lef_size [lmap value $size { to_dbu $value }]
if {$lef_size ne [list $die_width $die_height]} {
    fault "the LEF's size [join $size { by }] um is not the fixed die, [join $die_microns { by }] um"
}
if {$die ne [list 0 0 $die_width $die_height]} {
    fault "the DEF's die [join $die] is not the fixed die, [join $die_microns { by }] um"
}

# NAMES
proc missing {names others} {
    return [lmap name $names { expr {$name in $others ? [continue] : $name} }]
}
set signal_pins [lsort [lmap {name pin} $lef_pins { expr {[dict get $pin use] eq "SIGNAL" ? $name : [continue]} }]]
set order_names [lsort [dict keys $order_pins]]
foreach {names others where} [list \
    $order_names $signal_pins "the LEF lacks pins of pin_order.csv" \
    $signal_pins $order_names "pin_order.csv lacks signal pins of the LEF" \
    [dict keys $def_pins] [dict keys $lef_pins] "the LEF lacks pins of the DEF" \
    [dict keys $lef_pins] [dict keys $def_pins] "the DEF lacks pins of the LEF"] {
    set absent [missing $names $others]
    if {[llength $absent] > 20} {
        fault "$where: [lrange $absent 0 19] and [expr {[llength $absent] - 20}] more"
    } elseif {[llength $absent]} {
        fault "$where: $absent"
    }
}

# SHAPES, EDGES AND PLACES
proc edge_of {rect} {
    lassign $rect x1 y1 x2 y2
    set edges {}
    if {$y1 == 0} { lappend edges south }
    if {$y2 == $::die_height} { lappend edges north }
    if {$x1 == 0} { lappend edges west }
    if {$x2 == $::die_width} { lappend edges east }
    return $edges
}
proc near {a b} {
    foreach u $a v $b {
        if {abs($u - $v) > 1} {
            return 0
        }
    }
    return 1
}

set by_edge [dict create]
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} continue
    set pin [dict get $lef_pins $name]
    set other [dict get $def_pins $name]
    foreach key {direction use} {
        if {[dict get $pin $key] ne [dict get $other $key]} {
            fault "$name has $key [dict get $pin $key] in the LEF but [dict get $other $key] in the DEF"
        }
    }
    set shapes [lsort [dict get $pin shapes]]
    set def_shapes [lsort [dict get $other shapes]]
    set same [expr {[llength $shapes] == [llength $def_shapes]}]
    foreach shape $shapes def_shape $def_shapes {
        if {!$same} break
        set same [expr {[lindex $shape 0] eq [lindex $def_shape 0] && [near [lrange $shape 1 4] [lrange $def_shape 1 4]]}]
    }
    if {!$same} {
        if {[llength $shapes] == 1 && [llength $def_shapes] == 1} {
            fault "$name is at [shown [centre [lrange [lindex $shapes 0] 1 4]]] on [lindex $shapes 0 0] in the LEF\
                but at [shown [centre [lrange [lindex $def_shapes 0] 1 4]]] on [lindex $def_shapes 0 0] in the DEF"
        } else {
            fault "$name has other shapes in the LEF than in the DEF"
        }
    }
    if {[dict get $pin use] ne "SIGNAL" || ![dict exists $order_pins $name]} continue

    if {[llength $shapes] != 1} {
        fault "$name has [llength $shapes] shapes in the LEF, where the pin order gives one"
        continue
    }
    lassign [lindex $shapes 0] layer
    set rect [lrange [lindex $shapes 0] 1 4]
    set listed [dict get $order_pins $name]
    set point [centre $rect]
    set edges [edge_of $rect]
    if {[llength $edges] != 1} {
        fault "$name touches the edges {$edges} in the LEF"
    } elseif {$edges ne [dict get $listed edge]} {
        fault "$name is on the $edges edge in the LEF but on the [dict get $listed edge] edge in pin_order.csv"
    }
    if {$layer ne [dict get $listed layer]} {
        fault "$name is on $layer in the LEF but on [dict get $listed layer] in pin_order.csv"
    }
    if {![near $point [dict get $listed point]]} {
        fault "$name is at [shown $point] in the LEF but at [shown [dict get $listed point]] in pin_order.csv"
    }
    set along [expr {[dict get $listed edge] in {north south} ? [lindex $point 0] : [lindex $point 1]}]
    dict lappend by_edge [dict get $listed edge] [list [dict get $listed order] $along $name]
}

# ORDER
# On each edge the listed order must run with the pins' places.
dict for {edge pins} $by_edge {
    set previous ""
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry order along name
        if {$previous ne "" && $along <= [lindex $previous 1]} {
            fault "$name (order $order on the $edge edge) does not lie after [lindex $previous 2] in the LEF"
        }
        set previous $entry
    }
}

# RESULT
if {[llength $faults]} {
    foreach message [lrange $faults 0 49] {
        puts "ERROR: $message"
    }
    fail "faults between $lef_file, $order_file and $def_file: [llength $faults]"
}
puts "PINS [dict size $lef_pins] pins of $lef_file ([llength $signal_pins] signal) agree with\
    $order_file and $def_file; size [join $size { by }] um"
