source flow/common.tcl

# The equivalence check compares the layout's netlist with scan held off; the
# scan outputs, which the RTL ties low, come off both sides.
open_stage 9_detail_place
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $flow(tap_cell)] $::env(EQ_NETLIST)
