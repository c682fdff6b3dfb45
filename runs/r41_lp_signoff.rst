r41: release 4.0's sign-off in the checkout
===========================================

The layout of the second attempt (run ``r39``) was built again in the
checkout at commit ``568e9a7`` with eight threads; its final DEF
(``c1c72c3a``) is byte-equal to the attempt's, which ran on six. The whole
sign-off of ``signoff/ftc_deep_lp.toml`` with ``--record`` took 27.7
minutes::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 89.934 (at most 75) [open: 89.9 mW on the workload against at most 75.0 ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ftc_deep_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the power goal, which ``signoff/pending`` lists.
The frozen check found no change of ports, pin order or outline against
release 3.2's final DEF. The LEF and ``pin_order.csv`` of ``make
lp-views`` are byte-equal to release 3.2's (``r33``).

Own checks
----------

``make -k lp-own-checks lp-spare-report lp-port-windows lp-unit-slacks
lp-clock-slews-cases lp-clock-slews lp-power`` on the same layout, four
threads, niced beside the release run (57 minutes)::

    SCAN SHIFT PASS: 16 chains, 834 edges
    reset-x rtl: pass
    reset-x netlist: pass
    standard_cell_power_mw                 29.399         <=26.9 fail (pending)
    check-targets: 7 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    spare-report: 5 bad cases failed as they must
    0 faults
    unit-slacks: the bad case failed as it must
    clock-slews: the bad case failed as it must
    clock-slews: the tree bad case failed as it must
    lp-power: the bad case failed as it must
    POWER SPLIT FAIL: cannot read .../build/signoff/ftc_deep_metal/power/instances.tsv: [Errno 2] No such file or directory

Every check passed but the power split, which needs release 3.2's
sign-off folder; the checkout's had been emptied in run ``r32``, so the
split below takes release 3.2 from the release run ``r33``. The view check
held the four Liberty models within 1.4 ps of the routed design. The
crossing and clock arrival reports ran as ``make lp-crossing-slacks`` and
``make lp-clock-arrivals``.

Power, releases 3.2 and 4.0
---------------------------

Both from the sign-off's workload run at TT, split by
``scripts/power_split.py`` (3.2 from ``r33``), in mW:

.. list-table::
   :header-rows: 1

   * - Unit and class
     - Release 3.2
     - Release 4.0
   * - total
     - 97.821
     - 89.934
   * - macros, with the 20.0 mW adder
     - 67.898
     - 60.535
   * - macro clock pins
     - 46.577
     - 39.226
   * - macro other pins and leakage
     - 1.321
     - 1.309
   * - standard cells
     - 29.923
     - 29.399
   * - clock network (tree 4.809 and 4.648)
     - 4.988
     - 4.944
   * - flops
     - 11.873
     - 11.585
   * - combinational
     - 13.062
     - 12.870
   * - ``u_dictionary``: clock gates, flops, logic
     - 0.064, 3.125, 6.528
     - 0.126, 2.763, 6.305
   * - ``u_packer``: clock gates, flops, logic
     - 0.038, 3.508, 3.805
     - 0.059, 3.484, 3.890
   * - ``u_parser``: clock gates, flops, logic
     - 0.022, 2.352, 0.360
     - 0.013, 2.478, 0.330
   * - ``u_egress``: clock gates, flops, logic
     - 0.009, 1.503, 0.818
     - 0.009, 1.469, 0.839
   * - ``u_ingress``: clock gates, flops, logic
     - 0.012, 1.042, 0.248
     - 0.020, 1.048, 0.222
   * - ``u_buffer``: clock gates, logic
     - 0.000, 0.661
     - 0.043, 0.664
   * - ``u_counters``, ``u_reader``, ``u_ring``
     - 0.285, 0.097, 0.018
     - 0.272, 0.099, 0.016
   * - cells that drive only ports
     - 0.579
     - 0.541
   * - macro read clock, rising edges a macro
     - 10,717 in 11,048 ``cclk`` cycles
     - 8,387
   * - macro write clock, rising edges a macro
     - 9,202 in 9,202 ``fclk`` cycles
     - 8,387
   * - cycles with the read and write enables high, a macro
     - 8,673 and 8,387
     - 8,673 and 8,387

Each macro is now clocked exactly once for each of the 8,387 beats that
it holds and gives back, which the gate assertions require in every bench
run. The read enable stays high through a stalled cycle without a read, so
its high cycles exceed the reads.

Against release 3.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (``r33``)
     - Release 4.0
   * - setup ``func`` at SS, TT, FF (ps)
     - +13.4, +122.1, +168.2
     - +26.0, +119.5, +162.9
   * - hold ``func`` at SS, TT, FF (ps)
     - +24.4, +16.2, +7.2
     - +16.3, +15.0, +9.4
   * - setup ``shift`` at SS, TT, FF (ps)
     - +775.8, +815.1, +839.7
     - +783.2, +824.0, +844.5
   * - hold ``shift`` at SS, TT, FF (ps)
     - +25.1, +13.3, +7.2
     - +23.6, +13.8, +9.4
   * - least crossing slack at SS (ps, snapshot into ``ring_out_data``)
     - 202.5
     - 214.4
   * - port windows: ring, trace writer, front end (ps)
     - -10.4 to +47.7, -72.3 to +28.5, -15.7 to +244.8
     - -16.0 to +48.3, -63.4 to +24.6, -14.7 to +241.3
   * - insertion at SS, latest register: ``cclk``, ``fclk``, ``rclk``, ``sclk`` (ps)
     - 269.6, 264.6, 254.4, 299.5
     - 275.9, 267.1, 267.6, 312.5
   * - skew at SS: ``cclk``, ``fclk``, ``rclk``, ``sclk`` in ``shift`` (ps)
     - 24.2, 16.7, 4.7, 50.3
     - 24.9, 11.9, 4.0, 52.7
   * - clock slew at SS, clock pins and tree buffers (ps)
     - 38.9, 59.5
     - 54.9 (a macro write gate), 52.8
   * - static IR drop, VDD and VSS
     - 1.64%, 1.34%
     - 1.34%, 1.19%
   * - hold buffers: crossing, macro pin, scan path, other (um2)
     - 3.51, 37.35, 158.41, 114.47
     - 4.64, 36.93, 127.04, 103.28
   * - hold buffers in all, share of cell area
     - 313.75 um2, 3.65%
     - 271.89 um2, 3.19%
   * - SLVT share
     - 1.19%
     - 2.14%
   * - cells after synthesis, area
     - 49,966, 9,187.9 um2
     - 50,353, 9,207.5 um2
   * - cells placed and routed, area
     - 60,383, 8,584.3 um2
     - 59,725, 8,521.0 um2
   * - starting utilization
     - 53.09%
     - 53.18%
   * - spares, area share, farthest register
     - 481 and 39 ties, 0.82%, 19.81 um
     - 494 and 40 ties, 0.85%, 18.68 um

The 4.0 column's timing, power, crossings, windows and clock figures come
from this run's parasitics and the own checks on this layout. The
attempt's worktree had run the same reports on the same DEF first, with
the same figures. The setup figure is
the worst of the ``egr_ready`` path into an egress clock gate. The clock
slew at the pins rose because the macro gates' clock pins now sit at the
end of the trees' branches beside the macros.

Mean register arrival
---------------------

``make lp-clock-arrivals`` on each release's sign-off parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Domain
     - SS, 3.2 to 4.0
     - TT, 3.2 to 4.0
     - FF, 3.2 to 4.0
   * - ``cclk``
     - 257.4 to 260.2 (+2.8)
     - 190.6 to 193.9 (+3.3)
     - 153.9 to 157.1 (+3.2)
   * - ``fclk``
     - 257.1 to 259.4 (+2.3)
     - 191.7 to 191.9 (+0.2)
     - 154.9 to 154.0 (-0.9)
   * - ``rclk``
     - 252.1 to 265.6 (+13.5)
     - 186.7 to 195.0 (+8.3)
     - 149.3 to 154.6 (+5.3)

The tree stage pads the shorter trees at their root muxes until each mean
is within 6 ps of the longest (``cclk``). In 4.0 ``rclk`` took five balance
buffers and came out at 269.7 ps by the stage's estimate, 4.0 ps over
``cclk``, where release 3.0's four buffers left it 8.4 ps under; the
routed trees keep that order.
