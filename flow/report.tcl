source [file join [file dirname [info script]] common.tcl]

open_stage 9_detail_place
read_constraints constraints/func.sdc
check_constrained $flow(build)/reports/check_setup_func.txt sclk
estimate_parasitics -placement
timing_reports func

# Paths between the functional clocks must all be bounded by an exception; one
# that is timed by the clocks' own relation means a crossing is missing.
set clocks {cclk fclk rclk}
set open {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        foreach end [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 5] {
            if {![$end is_path_delay]} {
                lappend open "[get_full_name [$end startpoint]] -> [get_full_name [$end endpoint]]"
            }
        }
    }
}
if {[llength $open]} {
    foreach path $open { puts "ERROR: crossing without exception: $path" }
    fail "[llength $open] paths between clocks are timed by the clocks alone"
}
puts "every path between the functional clocks has an exception"

write_def $flow(build)/placed.def
write_verilog $flow(build)/placed.v
