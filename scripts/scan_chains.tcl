proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh scan_chains.tcl CHAINS_TXT OUT_SVH"
}
lassign $argv chains_path out_path
if {![file readable $chains_path]} {
    fail "cannot read $chains_path"
}

# READ THE CHAIN LIST
set input [open $chains_path r]
set header [gets $input]
if {[lrange [split $header \t] 0 4] ne {chain position cell instance clock}} {
    fail "$chains_path has an unexpected header: $header"
}
set members [dict create]
set seen [dict create]
while {[gets $input line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] chain position cell instance clock
    if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
        fail "bad line in $chains_path: $line"
    }
    if {![regexp {^[^\s\\"]+$} $instance]} {
        fail "instance name '$instance' cannot be written as an escaped identifier"
    }
    if {[dict exists $seen $instance]} {
        fail "$instance is listed twice"
    }
    dict set seen $instance 1
    dict lappend members $chain [list $position $cell $instance]
}
close $input

# LENGTH AND POLARITY
# A scan flop captures SI and drives only QN, so each one adds a cycle and an
# inversion. A lockup latch is open while its launching clock is low, so it
# adds neither.
set chains [lsort -integer [dict keys $members]]
if {![llength $chains]} {
    fail "$chains_path lists no chain"
}
set flops {}
set inverts {}
set latches {}
set elements {}
set expected 0
foreach chain $chains {
    if {$chain != $expected} {
        fail "chain $expected is missing"
    }
    incr expected
    set count 0
    set latch_count 0
    set next 0
    foreach member [lsort -integer -index 0 [dict get $members $chain]] {
        lassign $member position cell instance
        if {$position != $next} {
            fail "chain $chain has no position $next"
        }
        incr next
        if {[string match SDFH* $cell]} {
            incr count
            lappend elements [list $chain $position $count $instance QN]
        } elseif {[string match DLL* $cell]} {
            incr latch_count
            lappend elements [list $chain $position $count $instance Q]
        } else {
            fail "chain $chain position $position is a $cell, neither a scan flop nor a lockup latch"
        }
    }
    if {$count == 0} {
        fail "chain $chain has no scan flop"
    }
    lappend flops $count
    lappend inverts [expr {$count % 2}]
    lappend latches $latch_count
}

# WRITE THE INCLUDE
set output [open $out_path w]
puts $output "localparam int CHAINS = [llength $chains];"
puts $output "localparam int CHAIN_FLOPS \[CHAINS\] = '{[join $flops {, }]};"
puts $output "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
puts $output "localparam int CHAIN_LATCHES \[CHAINS\] = '{[join $latches {, }]};"
puts $output "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$flops];"

# Every listed cell is watched at its output. Depth counts the flops from the
# chain's input up to the cell, which is how many edges its bit has taken.
puts $output "localparam int ELEMENTS = [llength $elements];"
foreach {name index} {ELEMENT_CHAIN 0 ELEMENT_POSITION 1 ELEMENT_DEPTH 2} {
    puts $output "localparam int $name \[ELEMENTS\] = '{[join [lmap element $elements { lindex $element $index }] {, }]};"
}
puts $output "localparam string ELEMENT_NAME \[ELEMENTS\] = '{"
puts $output [join [lmap element $elements { string cat {  "} [lindex $element 3] {"} }] ",\n"]
puts $output "};"
puts $output "wire element_value \[ELEMENTS\];"
set index 0
foreach element $elements {
    lassign $element chain position depth instance pin
    puts $output "assign element_value\[$index\] = dut.\\$instance .$pin;"
    incr index
}
close $output
puts "scan_chains: [llength $chains] chains of [tcl::mathfunc::min {*}$flops] to [tcl::mathfunc::max {*}$flops] flops written to $out_path"
