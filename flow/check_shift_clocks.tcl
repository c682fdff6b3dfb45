source [file join [file dirname [info script]] common.tcl]

# This check runs in openroad on the placed DEF, because its timer, which
# sign-off uses, passes no edge through a clock gate whose SE pin is constant,
# and the layout tool's timer does.
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
read_lefs
read_libraries
read_def $flow(build)/placed.def
read_constraints $sdc

# Every register and macro clock pin must see sclk in shift, behind the clock
# gates too: a data pin that no clock edge reaches is unconstrained.
set report $flow(build)/reports/shift_clocks_[file rootname [file tail $sdc]].txt
check_setup -verbose -no_clock -unconstrained_endpoints > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set missing {}
foreach line $lines {
    set name [string trim $line]
    if {$name ne "" && ![string match Warning:* $name]} {
        lappend missing $name
    }
}
set pins [all_registers -clock_pins]
foreach macro [macro_insts] {
    foreach pin {wclk rclk} {
        if {![llength [get_property [get_pins "[$macro getName]/$pin"] clocks]]} {
            lappend missing "[$macro getName]/$pin"
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] register or macro pins have no sclk edge in shift, such as [lindex $missing 0]; see $report"
}
puts "SHIFT every register and macro pin is clocked by sclk ([llength $pins] register clock pins)"
