# NAMES
set spares(prefix) spare_
set spares(tie_prefix) spare_tie_
set spares(tie_net_prefix) spare_tie_net_

# CONTROL UNITS
# Registers by instance name, in the database's form without escapes. A
# register belongs to the first unit whose include pattern matches and whose
# exclude patterns do not. Data registers (the ingress beat, the egress FIFO
# words) belong to no unit.
set spares(units) {
    command {
        include {u_ring.cmd_* u_ring.held* u_ring.own_transfer* u_ring.armed* u_ring.u_core_sync.*
                 u_ring.ring_in_reset* u_counters.toggle_sync.* u_counters.ack_toggle* u_counters.cfg_*
                 u_counters.settings_wanted* u_counters.core_in_reset* u_counters.ring_reset_sync.*}
        exclude {}
    }
    ring {
        include {u_ring.*}
        exclude {}
    }
    counters {
        include {u_counters.*}
        exclude {}
    }
    writer {
        include {u_ingress.*}
        exclude {u_ingress.in_data*}
    }
    reader {
        include {u_reader.*}
        exclude {}
    }
    egress {
        include {u_egress.*}
        exclude {u_egress.fifo_entry*}
    }
}

# MIX
# The base set, which makes a cluster complete. Functions go by the master's
# name without drive and threshold (NAND2x1_ASAP7_75t_R is NAND2), and the
# functions in one group count together.
set spares(complete) {{NAND2} 2 {NOR2} 2 {INV} 2 {AOI21} 1 {OAI21} 1 {XOR2 XNOR2} 2 {BUF} 1 {SDFH} 2}
set spares(base_cells) {
    NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 2
}
set spares(tie_cell) TIELOx1_ASAP7_75t_R
set spares(tie_fanout) 32

# Beside each control unit, a cluster of the base set, two more flops and
# gates of the unit's own functions. The Gray pointers get more XOR2 and
# XNOR2. Paths of the reader and the egress control have the least setup
# margin, so their clusters also hold low-threshold gates of twice the drive
# that can replace a gate on such a path.
set spares(unit_gates) 4
set spares(unit_flops) 2
set spares(flop) SDFHx1_ASAP7_75t_R
set spares(unit_extra) {
    writer {XOR2x2_ASAP7_75t_R 2 XNOR2x2_ASAP7_75t_R 2}
    reader {XOR2x2_ASAP7_75t_R 2 XNOR2x2_ASAP7_75t_R 2 NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2}
    egress {NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2}
}

# PLACES
set spares(grid_pitch) 24.0
set spares(stray_um) 5.0
set spares(reach_um) 20.0
set spares(area_ceiling) 0.01
