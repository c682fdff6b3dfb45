# Buffers after the cclk root mux delay the whole tree: check_targets must fail
# on the cclk insertion.
if {$case_stage ne "14_finish"} return
set root [[ord::get_db_block] findInst u_cclk_mux.u_root]
foreach {x y} [$root getLocation] {}
for {set i 0} {$i < 5} {incr i} {
    insert_buffer -net [[[$root findITerm Y] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name cclk_case_delay -net_name cclk_case_delay -location [list [microns $x] [microns $y]]
}
