# Three buffers on the leaf net of one early cclk register delay its group of
# registers alone: check_targets must fail on the cclk skew.
if {$case_stage ne "14_finish"} return
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_packer.accumulator_slot\[0\].data\[40\]$*} [string map {\\ {}} [$inst getName]]]} {
        set net [[$inst findITerm CLK] getNet]
    }
}
set driver [[$net getFirstOutput] getInst]
foreach {x y} [$driver getLocation] {}
for {set i 0} {$i < 3} {incr i} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name cclk_case_leaf -net_name cclk_case_leaf -location [list [microns $x] [microns $y]]
}
