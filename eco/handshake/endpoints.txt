# core end of the command crossing
u_counters.command_gate.u_cell
u_counters.ack_toggle
u_counters.cfg_pending
u_counters.cfg_enable[0]
u_counters.cfg_enable[1]
u_counters.cfg_enable[2]
u_counters.cfg_enable[3]
u_counters.cfg_enable[4]
u_counters.cfg_enable[5]
u_counters.cfg_map[0]
u_counters.cfg_map[1]
u_counters.cfg_map[2]
u_counters.cfg_map[3]
u_counters.cfg_map[4]
u_counters.cfg_map[5]
u_counters.cfg_map[6]
u_counters.cfg_map[7]
u_counters.cfg_map[8]
u_counters.cfg_map[9]
u_counters.cfg_map[10]
u_counters.cfg_map[11]
u_counters.cfg_map[12]
u_counters.cfg_map[13]
u_counters.cfg_map[14]
u_counters.cfg_map[15]
u_counters.cfg_map[16]
u_counters.cfg_map[17]
u_counters.cfg_map[18]
u_counters.cfg_map[19]
u_counters.cfg_map[20]
u_counters.cfg_map[21]
u_counters.cfg_map[22]
u_counters.cfg_map[23]
u_counters.cfg_map[24]
u_counters.cfg_map[25]
u_counters.cfg_map[26]
u_counters.cfg_map[27]
u_counters.cfg_map[28]
u_counters.cfg_map[29]
u_counters.cfg_map[30]
u_counters.cfg_map[31]
u_counters.cfg_map[32]
u_counters.cfg_map[33]
u_counters.cfg_map[34]
u_counters.cfg_map[35]
u_counters.cfg_map[36]
u_counters.cfg_map[37]
u_counters.cfg_map[38]
u_counters.cfg_map[39]
u_counters.cfg_map[40]
u_counters.cfg_map[41]
u_counters.cfg_map[42]
u_counters.cfg_map[43]
u_counters.cfg_map[44]
u_counters.cfg_map[45]
u_counters.cfg_map[46]
u_counters.cfg_map[47]
u_counters.settings_wanted
u_counters.snapshot_gate.u_cell

# ring end of the command crossing
u_ring.cmd_toggle

# snapshot reads
u_ring.u_status_gate.u_cell
u_ring.snapshot_taken reclock
u_ring.ring_out_data[0]
u_ring.ring_out_data[1]
u_ring.ring_out_data[2]
u_ring.ring_out_data[3]
u_ring.ring_out_data[4]
u_ring.ring_out_data[5]
u_ring.ring_out_data[6]
u_ring.ring_out_data[7]
u_ring.ring_out_data[8]
u_ring.ring_out_data[9]
u_ring.ring_out_data[10]
u_ring.ring_out_data[11]
u_ring.ring_out_data[12]
u_ring.ring_out_data[13]
u_ring.ring_out_data[14]
u_ring.ring_out_data[15]
u_ring.ring_out_data[16]
u_ring.ring_out_data[17]
u_ring.ring_out_data[18]
u_ring.ring_out_data[19]
u_ring.ring_out_data[20]
u_ring.ring_out_data[21]
u_ring.ring_out_data[22]
u_ring.ring_out_data[23]
u_ring.ring_out_data[24]
u_ring.ring_out_data[25]
u_ring.ring_out_data[26]
u_ring.ring_out_data[27]
u_ring.ring_out_data[28]
u_ring.ring_out_data[29]
u_ring.ring_out_data[30]
u_ring.ring_out_data[31]

# pointer re-alignment
u_ingress.step_wait
u_ingress.stepped
u_ingress.room
u_ingress.wr_gray[0]
u_ingress.wr_gray[1]
u_ingress.wr_gray[2]
u_ingress.wr_gray[3]
u_ingress.wr_gray[4]
u_ingress.wr_gray[5]
u_ingress.drop_gray[0]
u_ingress.drop_gray[1]
u_ingress.drop_gray[2]
u_ingress.drop_gray[3]
u_ingress.drop_gray[4]
u_ingress.drop_gray[5]
u_reader.step_wait
u_reader.stepped
u_reader.rd_gray[0]
u_reader.rd_gray[1]
u_reader.rd_gray[2]
u_reader.rd_gray[3]
u_reader.rd_gray[4]
u_reader.rd_gray[5]
