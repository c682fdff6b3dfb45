# Every x1 scan flop takes the x3 twin after the floorplan was sized for x1:
# check_targets must fail on the starting utilization.
if {$case_stage ne "6_scan_swap"} return
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFHx1_* $master]} {
        $inst swapMaster [$db findMaster [string map {SDFHx1 SDFHx3} $master]]
    }
}
