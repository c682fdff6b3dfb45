# Every logic cell but the clock balancing buffers, which are held, takes its
# SLVT twin: check_targets must fail on the SLVT share.
if {$case_stage ne "14_finish"} return
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [is_physical_only $master] || ![regexp {^(.*_ASAP7_75t_)[RL]$} $master -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
