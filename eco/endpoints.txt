# loss flag in the writer
u_ingress.loss$_DFFE_PP_
u_buffer.u_ram7.u_macro/wdata_in[48]

# loss flag to the first word
u_packer.compact_loss$_DFF_P_
u_packer.accumulator_slot[0].loss$_DFF_P_
u_packer.accumulator_slot[1].loss$_DFF_P_
u_packer.accumulator_slot[2].loss$_DFF_P_
u_egress.fifo_entry[0].stored[518]$_DFF_P_
u_egress.fifo_entry[1].stored[518]$_DFF_P_
u_egress.fifo_entry[2].stored[518]$_DFF_P_
u_egress.fifo_entry[3].stored[518]$_DFF_P_

# core waits for its settings
u_counters.settings_wanted$_DFFE_PP_
u_reader.reader_hold$_DFF_P_

# automatic apply and held command
u_ring.armed$_DFFE_PP_
u_ring.own_transfer$_DFF_P_
u_ring.held$_DFFE_PP_
u_ring.held_apply$_DFFE_PP_
u_ring.held_snapshot$_DFFE_PP_
u_ring.cmd_apply$_DFF_P_
u_ring.cmd_snapshot$_DFF_P_
u_ring.snapshot_taken$_DFF_P_
u_ring.u_command_gate.u_cell
u_ring.u_status_gate.u_cell

# busy with a held command
u_ring.ring_out_data[0]$_DFFE_PP_
