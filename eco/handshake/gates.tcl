# Gate-level form of rtl.patch on the power patch's synthesized netlist. Net
# and cell names are those that synthesis gives that netlist, which rebuilds
# exactly. Each change is made where the start's logic has the one signal that
# the repair changes, so the rest of the start stays as it is.

# WRITE POINTER
# _025197_ is the inverted clear condition. The pointer's hold term and the
# dropped-flit count read it with the step flag, and the step logic keeps the
# old condition. The flag is step_wait (QN _010093_) unless reset_age[0] and
# writer_halted (QN _007824_ and _010089_) are both set.
cell NOR2xp33_ASAP7_75t_R writer_cleared_gate {A _007824_ B _010089_ Y writer_cleared}
cell NOR2xp33_ASAP7_75t_R writer_stepped_gate {A _010093_ B writer_cleared Y writer_stepped}
cell OR2x2_ASAP7_75t_R writer_no_clear_gate {A _025197_ B writer_stepped Y writer_no_clear}
pin _065570_ B writer_no_clear
foreach gate {_065642_ _065645_ _065648_ _065654_} {
    pin $gate A1 writer_no_clear
    pin $gate B1 writer_no_clear
}
pin _065651_ C writer_no_clear
pin _065656_ A writer_no_clear
cell NAND2xp5_ASAP7_75t_R writer_wait_gate {A _025461_ B writer_no_clear Y writer_wait}
pin {u_ingress.step_wait$_DFF_P_} D writer_wait

# The start's layout merges the hold term with the gate after it, and that
# gate reads the clear condition too.
layout_pin remap6780 D writer_no_clear

# READ POINTER
# _025320_ is the clear condition, read only by the pointer's change term.
# The step flag is step_wait unless reader_halted is set, so the clear waits
# while step_wait (QN _010092_) is set and reader_halted (_017737_) is not.
cell OA21x2_ASAP7_75t_R reader_clearing_gate {A1 _010092_ A2 _017737_ B _025320_ Y reader_clearing}
pin _065659_ A1 reader_clearing
pin _065659_ A2 reader_clearing
cell OR2x2_ASAP7_75t_R reader_wait_gate {A _025301_ B reader_clearing Y reader_wait}
pin {u_reader.step_wait$_DFF_P_} D reader_wait

# CORE END OF THE COMMAND CROSSING
# _010116_ is the inverted ring reset flag. Both command bits are masked with
# it where the core reads them.
cell INVx1_ASAP7_75t_R core_ring_reset_seen_gate {A _010116_ Y core_ring_reset_seen}
cell AND2x2_ASAP7_75t_R core_apply_gate {A _017019_ B _010116_ Y core_apply}
pin _064472_ A core_apply
cell NAND2xp5_ASAP7_75t_R core_apply_n_gate {A _017019_ B _010116_ Y core_apply_n}
pin _076254_ B2 core_apply_n
cell AND2x2_ASAP7_75t_R core_snapshot_gate {A _017741_ B _010116_ Y core_snapshot}
pin _064101_ A2 core_snapshot
cell OR2x2_ASAP7_75t_R core_command_enable_gate {A _023993_ B core_ring_reset_seen Y core_command_enable}
pin u_counters.command_gate.u_cell ENA core_command_enable
pin _064092_ A1 _010116_
cell AND2x2_ASAP7_75t_R core_snapshot_enable_gate {A _023986_ B _011433_ Y core_snapshot_enable}
pin u_counters.snapshot_gate.u_cell ENA core_snapshot_enable

# RING END OF THE COMMAND CROSSING
# _010130_ is the inverted ring reset flag, _007349_ and _012719_ the core
# reset flag inverted and plain, _035862_ the command gate's enable (start or
# reset) and _035937_ the next snapshot command bit (start_snapshot out of
# reset).
pin _060634_ A3 _010130_
pin {u_ring.snapshot_taken$_DFF_P_} CLK _010752_
cell AO22x1_ASAP7_75t_R ring_snapshot_next_gate {A1 _010077_ A2 _016412_ B1 _035862_ B2 _035937_ Y ring_snapshot_next}
cell AND2x2_ASAP7_75t_R ring_snapshot_taken_next_gate {A ring_snapshot_next B _007349_ Y ring_snapshot_taken_next}
pin {u_ring.snapshot_taken$_DFF_P_} D ring_snapshot_taken_next
cell OR2x2_ASAP7_75t_R ring_status_enable_gate {A _035866_ B _035862_ Y ring_status_enable}
pin u_ring.u_status_gate.u_cell ENA ring_status_enable
cell OR2x2_ASAP7_75t_R ring_unreadable_gate {A _010079_ B _012719_ Y ring_unreadable}
pin _064465_ A2 ring_unreadable
