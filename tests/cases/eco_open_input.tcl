# One input of a copied cell is left open.
proc layout_case {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match eco__* [$inst getName]] || [$inst findITerm A] eq "NULL"} continue
        puts "CASE [$inst getName]/A left open"
        [$inst findITerm A] disconnect
        return
    }
}
