# The buffer that drives the clock pin of an egress entry gate becomes a
# BUFx2, so the gates on its net see a clock slew far over the limit.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_egress.fifo_entry[0].entry_gate.u_cell}} {
        set gate $inst
    }
}
set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
[$driver getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
