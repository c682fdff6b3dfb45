# In the patched netlist, u_ring.cmd_apply is clocked by the status gate.
proc netlist_case {} {
    set gate_net [netlist_net u_ring.u_status_gate.u_cell GCLK]
    set pins {}
    foreach {pin net} $::netlist_pins(u_ring.cmd_apply\$_DFF_P_) {
        lappend pins $pin [expr {$pin eq "CLK" ? $gate_net : $net}]
    }
    set ::netlist_pins(u_ring.cmd_apply\$_DFF_P_) $pins
    puts "CASE u_ring.cmd_apply clocked by $gate_net"
}
