# Two flops of chain 5 trade their SI nets, so the chain skips the 100 flops
# between them, which close on themselves: check_targets must fail on flops
# that are on no chain.
if {$case_stage ne "14_finish"} return
set channel [open $flow(build)/chains.txt]
set wanted {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position cell name
    if {$chain eq "5" && $position in {100 200}} {
        lappend wanted $name
    }
}
close $channel
# The chain file names instances without the escapes of the database.
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $wanted} {
        lappend pins [$inst findITerm SI]
    }
}
if {[llength $pins] != 2} {
    error "chain 5 has no flops at positions 100 and 200"
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
