r26: sign-off of release 3.1
============================

The spare stages of ``eb1e0b5`` ran on release 3.0's routed database and
``make signoff-spares SIGNOFF_FLAGS=--record THREADS=8`` signed the result
off, with every own check of release 3.0 on the new layout, the spare report
and each control unit's worst setup. It took 51 minutes, of which the
sign-off command took 24.

Two bad cases stopped on the dont_touch marks that the finish stage now puts
on the spares (ODB-0369 and ODB-0370) instead of failing with their own
messages: the spare report's case that drives a net from a spare output, and
the targets check's case that puts hold buffers ahead of 6,000 flops, which
took spare flops among them. The spare cases now lift the mark before their
edit, as a fix must, and the hold-buffer case leaves dont_touch flops alone
(``182e9eb``). Both checks then ran again on the same layout, and every bad
case failed with its message.

Sign-off
--------

::

    PASS  frozen       13 of 13 items passed, 220 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=8654.8 ... power_mw=97.821 period_ns=0.833 setup_slack_ns=0.013357 hold_slack_ns=0.007175
    SIGNOFF PASS ftc_deep_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures against release 3.0's final DEF: 520 cells added
(481 spares, 39 ties), 0 moved, 0 resized, 0 removed (the check leaves fill
out), and 39 nets rerouted, the tie nets. M4 to M7 and their vias are
unchanged.

Spare report
------------

::

    spares                      481     68.818       78.561
    tie cells                    39      1.706        0.065
    total                       520     70.523       78.625
    other standard cells              8584.325
    area share                          0.0082       <=0.01
    0 faults

33 clusters, all complete. Eleven moved from their points by 0.8 to 6.8 um
(no room with clear M2 within 5 um). Leakage at TT is 78.6 nW. Farthest
register of each unit from a complete cluster:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Farthest
     - Cluster
     - Register
   * - command transfer
     - 129
     - 12.10 um
     - ``command``
     - ``u_counters.cfg_map[10]``
   * - ring node
     - 107
     - 13.23 um
     - ``counters``
     - ``u_ring.ring_out_data[30]``
   * - counters and snapshot
     - 415
     - 16.94 um
     - ``g53``
     - ``u_counters.drop_sync.stage1[0]``
   * - writer's pointers
     - 55
     - 19.81 um
     - ``g53``
     - ``u_ingress.drop_gray[0]``
   * - reader's pointers
     - 44
     - 8.53 um
     - ``writer``
     - ``u_reader.u_wr_sync.stage1[0]``
   * - egress control
     - 5
     - 18.79 um
     - ``egress``
     - ``u_egress.filled[0]``

The writer's farthest register has 0.19 um of margin on the 20 um reach.

Before and after
----------------

Release 3.0 is run ``r21`` (its sign-off and own checks, which ``r24``
repeated).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - setup ``func`` SS / TT / FF
     - +13.347 / +121.821 / +168.195 ps
     - +13.357 / +122.095 / +168.173 ps
   * - setup ``shift`` SS / TT / FF
     - +775.8 / +815.1 / +839.7 ps
     - +775.8 / +815.1 / +839.7 ps
   * - hold ``func`` SS / TT / FF
     - +24.4 / +16.2 / +7.174 ps
     - +24.4 / +16.2 / +7.175 ps
   * - hold ``shift`` SS / TT / FF
     - +25.849 / +14.727 / +7.174 ps
     - +25.480 / +13.701 / +7.175 ps
   * - window, trace writer
     - -72.4 to +28.5 ps
     - -72.3 to +28.5 ps
   * - window, front end
     - -15.7 to +244.8 ps
     - -15.7 to +244.8 ps
   * - window, ring
     - -10.4 to +47.8 ps
     - -10.4 to +47.8 ps
   * - ``egr_ready`` setup, egress setup
     - 35.6, 94.8 ps
     - 34.9, 95.1 ps
   * - least crossing slack (600 ps bound)
     - 202.5 ps
     - 202.5 ps
   * - other crossings
     - 
     - within 0.2 ps
   * - hold buffers: crossing, macro pin, scan path, other (um2)
     - 3.51, 37.35, 158.41, 114.47
     - the same
   * - hold-buffer share without, with spares
     - 3.65%
     - 3.65%, 3.63%
   * - SLVT share without, with spares
     - 1.19%
     - 1.19%, 1.18%
   * - insertion SS (latest register) cclk, fclk, rclk, sclk
     - 269.6, 264.6, 254.2, 299.5 ps
     - the same
   * - skew ``func`` (cclk, fclk, rclk), ``shift``
     - 24.2, 16.7, 4.7, 50.3 ps
     - the same
   * - clock-gate insertion, cclk and rclk
     - 253.5, 239.9 ps
     - 253.6, 240.0 ps
   * - clock slew SS, clock pins and tree buffers
     - 38.9, 59.5 ps
     - 38.9, 59.5 ps (every tree pin's report equal at SS, TT and FF)
   * - IR drop
     - 1.64%
     - 1.64%
   * - power total (macro, clock, leakage)
     - 97.820 (67.898, 4.988, 1.0592) mW
     - 97.821 (67.898, 4.988, 1.0593) mW
   * - spares' leakage
     -
     - 78.6 nW at TT
   * - wire length, vias
     - 482,538 um, 710,076
     - 482,966 um, 712,102

Every figure repeats within 1 ps and 0.1 mW but the hold of ``shift`` at
TT, 1.03 ps less. Its path is the same, ``ring_in_data[11]`` into
``u_ring.slot_map1[11]``, with the same data and capture delays. The port
budgets take their reference at the register whose clock arrival lies
nearest the domain's mean, and the tie wires on M2 and M3 beside clock
leaves moved that mean by 3.6 fs, enough to pick another register 1.0 ps
earlier (``u_counters.cfg_enable[3]`` in 3.0, ``u_packer`` data in 3.1). The
input's external delay moved with it. The same change of reference moves
``egr_ready`` and the egress outputs by 0.7 and 0.3 ps in the windows, and
by 0.96 ps in the unit table below. Apart from the port paths, the
sign-off's slack at single endpoints moved by up to 2.6 ps at SS (1.7 at TT,
1.1 at FF), both ways, on paths with large slack such as
``u_reader.reset_age[6]`` to the scan input of ``u_parser.lane_other[148]``:
the tie wires add coupling to neighbouring wires, which extraction counts.

Worst setup at SS of each control unit
--------------------------------------

::

    unit      flops side  slack_ps depth launch capture  startpoint -> endpoint
    command     129 in       179.8     8 cclk   cclk     u_parser.held_index[0] -> u_counters.cfg_pending
    ring        107 in       202.5     6 cclk   rclk     u_counters.snap_drop[39] -> u_ring.ring_out_data[7]
    counters    415 in        93.4    12 cclk   cclk     u_counters.drop_sync.stage2[5] -> u_counters.drop_delta[5]
    writer       55 in       155.7    21 fclk   fclk     u_ingress.wr_gray[3] -> u_ingress.room
    reader       44 in        13.4    17 cclk   cclk     u_reader.rd_gray[5] -> u_reader.rd_gray[0]
    egress        5 in        55.7     5 cclk   cclk     egr_ready -> u_egress.filled[0]
    egress        5 out      108.1     2 cclk   cclk     u_egress.filled[0] -> egr_valid

Release 3.0 gave 179.8, 202.5, 93.4, 155.9, 13.3, 56.6 and 107.1 ps.

Own checks
----------

::

    SCAN SHIFT PASS: 16 chains, 834 edges
    reset-x rtl: pass
    reset-x netlist: pass
    check-targets: 6 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    spare-report: 5 bad cases failed as they must
    unit-slacks: the bad case failed as it must
    clock-slews: the bad case failed as it must
    clock-slews: the tree bad case failed as it must
    func  ss    tree     651 pins, worst  59.5 ps at clkbuf_leaf_2__010711_/A, 0 over 60 ps

The views check held each Liberty model to the routed design, and the LEF's
pins to the pin order and the DEF. The LEF has release 3.0's pins and
obstructions in another order in the file. The Liberty tables moved by up
to 1.9 ps (the ring inputs' setup constraint at SS), as the model writer's
first table index moved from 0.296 to 0.2968.

The port-window and crossing-slack scripts read the constraints before the
parasitics, where sign-off and the unit-slack script read the parasitics
first, so the port budgets' reference register can differ. On release 3.0
the port-window script read 35.6 ps of ``egr_ready`` setup and 95.1 ps of
egress setup where sign-off read 35.9 and 94.8 ps, and the windows take the
smaller of the two. This is listed as a weakness of those two scripts; the
crossing slacks between registers do not depend on it.
