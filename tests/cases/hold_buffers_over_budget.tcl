# A hold buffer ahead of the D pin of 6,000 flops adds about 600 um2:
# check_targets must fail on the hold buffer budget.
if {$case_stage ne "14_finish"} return
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
    if {$added == 6000} break
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set pin [$inst findITerm D]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master case_hold_$added]
    set link [odb::dbNet_create $block case_hold_$added]
    $pin disconnect
    $pin connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    foreach {x y} [$inst getLocation] {}
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
