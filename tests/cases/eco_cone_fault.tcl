# One input of a copied cell is moved to another register's output.
proc layout_case {} {
    set block [ord::get_db_block]
    set other [[[$block findInst {u_ring.cmd_toggle$_DFF_P_}] findITerm QN] getNet]
    foreach inst [$block getInsts] {
        if {![string match eco__* [$inst getName]]} continue
        set pin [$inst findITerm A]
        if {$pin eq "NULL"} continue
        puts "CASE [$inst getName]/A moved to [$other getName]"
        $pin disconnect
        $pin connect $other
        return
    }
}
