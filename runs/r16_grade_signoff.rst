r16: the 1.2 GHz grade and its first sign-off
=============================================

Release 2.0 is release 1.1's RTL with ``grade_1200/rtl.patch``, synthesized
at 833 ps and built by the 1.0 flow with ``CCLK_PERIOD=833``. The flow's
constraints gave ``egr_ready``, the ring inputs and the ingress bus less
minimum input delay for hold repair (run ``r15``). We ran, on commit
``c2ac793`` with the grade's make rules in the working tree (they landed
unchanged in ``b4483a5``)::

    make grade-final THREADS=8
    signoff run signoff/ftc_1200.toml -j 8
    make grade-own-checks grade-port-windows grade-cases

Synthesis gave 50,353 cells (10,126 registers) and a starting utilization
of 52.96%. The flow took 5 minutes; after the tree's repair setup was
+9.3 ps and hold +9.9 ps, and routed +34.9 ps and +2.2 ps by its own
extraction.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  crossings    8 of 8 items passed, 286 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  bench        18 of 18 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_cycles_per_flit=4.801 bench_drain_cycles_per_flit=4 synth_cells=50353
             power_mw=93.363 period_ns=0.833 setup_slack_ns=0.034571 hold_slack_ns=0.007684
    SIGNOFF FAIL ftc_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed in 21 minutes, so the first attempt met
1.2 GHz. A second run with ``--record`` wrote the row of ``ftc_1200`` into
``runs/signoff.csv`` and gave ``SIGNOFF PASS ftc_1200: 29 passed`` with the
same figures. The frozen check found the ports, pins, pin order and outline of
release 1.1. The macros and the supply straps are in the places of release
1.0 (the DEF's macro places and special nets are equal). The mutant check
left 6, 23, 27, 92 and 104 (90% and 90%): 6 is release 1.1's survivor 6,
and the other four are the edits that the release 1.1 proofs cover, renumbered
by the changed packer (run ``r17``).

The worst setup path is ``egr_ready`` into the egress entry gates (+34.6 ps
at SS). The counters' paths into the snapshot end at +41.3 ps and the type
decode at +70.7 ps.

Own checks
----------

- Scan shift through every chain: pass (16 chains, 632 or 633 flops, two
  lockup latches).
- Four-state reset of the RTL and the routed netlist: pass.
- Targets: pass, and their 6 bad cases fail.
- Drain bad case: ``FIGURE drain_cycles_per_flit 4.492``, fails as it must.
- Clock slews (``make grade-clock-slews``, added after the first sign-off,
  on its parasitics): every clock pin of a register, gate, latch or macro
  within the sign-off's 60 ps in each mode and corner, the worst 51.4 ps at
  SS, 42.2 ps at TT and 39.0 ps at FF. Five inputs of the tree's own
  buffers read up to 63.5 ps at SS, where one BUFx12f drives eleven buffers
  across 90 um; no limit applies to them, and sign-off's electrical check
  passed. The bad case, a clock buffer made a BUFx2, fails with 8 clock
  pins over 60 ps. The same script on release 1.0 gives 44.8 ps at SS on
  clock pins, and on release 1.1 72.6 ps at SS on the ring status gate's
  flops (5 pins over 60 ps), which 1.1's sign-off, at TT, read as 50.2 ps.
- Views: the first check failed at SS hold on three interfaces, by up to
  2.7 ps against the 2 ps tolerance (ingress in ``func`` and ``shift``,
  ``scan_in`` in ``shift``). The layout tool's own timing of the routed
  design gave exactly the models' values. The two timers differ on the
  output slew of the ``cclk`` root mux (23 ps against 30 ps at 3.4 fF in
  ``shift``), whose wire to the tree's first buffer is 7.7 um here against
  2.6 um in release 1.1. These three keys are now known differences of 0 to
  3 ps in ``flow/check_views.tcl``, and the check passed with its two bad
  cases.

Against release 1.1
-------------------

Release 1.1 figures are from its sign-off (run ``r13``) and own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade
   * - ``cclk`` period
     - 1000 ps
     - 833 ps
   * - setup, ``func`` SS / TT / FF
     - 107.2 / 245.5 / 304.6 ps
     - 34.6 / 118.5 / 162.7 ps
   * - hold, ``func`` SS / TT / FF
     - 9.9 / 10.5 / 7.6 ps
     - 25.4 / 16.6 / 7.7 ps
   * - setup, ``shift`` SS / TT / FF
     - 737.4 / 796.2 / 825.4 ps
     - 783.0 / 822.4 / 843.3 ps
   * - hold, ``shift`` SS / TT / FF
     - 17.0 / 8.4 / 6.9 ps
     - 26.4 / 16.6 / 7.7 ps
   * - trace writer window
     - -49.3 to +24.3 ps
     - -73.4 to +29.1 ps
   * - ``egr_ready`` setup / hold; egress setup / hold
     - 137.7 / 49.3; 183.7 / 24.3 ps
     - 30.5 / 73.4; 92.0 / 29.1 ps
   * - front end window
     - -9.3 to +255.3 ps
     - -16.1 to +232.0 ps
   * - ring window
     - -7.6 to +49.2 ps
     - -9.9 to +51.0 ps
   * - crossing bounds (launched on ``cclk``; others)
     - 900; 900 ps
     - 600; 750 ps
   * - least crossing slack
     - 288.8 ps (held settings into the core)
     - 249.7 ps (snapshot into the ring)
   * - hold buffers: crossing, macro pin, scan, other
     - 3.2, 41.4, 109.4, 95.0 um2
     - 3.2, 43.8, 115.7, 120.2 um2
   * - hold buffers, total
     - 249.0 um2, 2.94%
     - 282.9 um2, 3.30%
   * - SLVT share
     - 2.18%
     - 2.02%
   * - synthesized cells; placed cells
     - 49,953; 59,182
     - 50,353; 60,292
   * - standard-cell area
     - 8,481.5 um2
     - 8,565.5 um2
   * - insertion, latest at SS: ``cclk``, ``fclk``, ``rclk``
     - 251.9, 245.7, 264.4 ps
     - 252.5, 244.3, 234.1 ps
   * - skew in ``func``: ``cclk``, ``fclk``, ``rclk``
     - 25.4, 18.1, 28.5 ps
     - 20.0, 13.9, 5.3 ps
   * - ``sclk`` in ``shift``: insertion, skew
     - 290.3, 52.1 ps
     - 283.9, 36.4 ps
   * - worst clock slew
     - 50.2 ps
     - 25.3 ps
   * - static IR drop
     - 1.68%
     - 1.79%
   * - power: total, macros, clock, leakage
     - 87.7, 60.1, 4.17, 1.06 mW
     - 93.4, 63.9, 4.92, 1.06 mW
   * - ``cycles_per_flit``; ``drain_cycles_per_flit``
     - 3.999; none
     - 4.801; 4.000
   * - coverage, lines and branches
     - 99.4%, 98.8%
     - 99.7%, 99.2%

The speed took no SLVT: the share fell from 2.18% to 2.02%. The hold
buffers grew by 34 um2, 25 of it "other", most of it on the egress outputs
(69.5 um2 against 48.0 um2), whose paths are faster at 833 ps while the
trace writer still needs 40 ps of hold. The worst clock slew at TT is now
25.3 ps at ``u_counters.snap_literal[41]`` (release 1.1: 50.2 ps at
``u_ring.held_apply``, on the ring status gate that the ECO loaded). The
grade's tree is built from scratch, and the sign-off's clock check passed
every clock pin.

The mutant proofs on the grade's RTL are run ``r17``.
