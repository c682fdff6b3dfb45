r49: release 4.0 with the repairs as an ECO, signed off in the checkout
=======================================================================

The ECO of run ``r48`` with its ports read behind their buffers, at
commit ``2c3eed2``, built from the power patch's synthesis through the
spare stage and the ECO to GDS in the checkout, and signed off with
``make signoff-lp -o signoff-metal SIGNOFF_FLAGS=--record``. Release 3.2's
layout and sign-off came from the same checkout earlier in the session
(``SIGNOFF PASS ftc_deep_metal: 30 passed``, every own check passing).

The ECO report::

    cells_added 598
    cells_removed 508
    cells_resized 1
    cells_moved 0
    nets_rerouted 1352
    ports_without_buffer 0

Sign-off
--------

::

    OPEN  goals        9 of 10 items passed, 0 s
            fail power_mw: 89.951 (at most 75) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ftc_deep_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the power goal, which ``signoff/pending`` lists:
``equiv`` against the repaired synthesis, ``rtl``, the bench on the RTL and
both netlists, frozen against the start, the ECO's goals, crossings, slack
at SS, TT and FF in both modes, electrical limits, DRC, LVS and IR drop.
The mutant draw caught 26 of 30 and 17 of 20 (the sign-off proved two and one of the others equivalent), and coverage was 99.74% of lines and 99.26% of branches.

Own checks
----------

::

    SCAN SHIFT PASS: 16 chains, 835 edges
    reset-x rtl: pass
    reset-x netlist: pass
    standard_cell_power_mw                 29.416         <=26.9 fail (pending)
    check-targets: 7 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    spare-report: 5 bad cases failed as they must
    0 faults
    unit-slacks: the bad case failed as it must
    clock-slews: the bad case failed as it must
    clock-slews: the tree bad case failed as it must
    lp-power: the bad case failed as it must

Every own check passed but the standard cells' power, which
``signoff/pending`` lists. The LEF and ``pin_order.csv`` of the views are
byte-equal to release 3.2's. Checksums (first eight hex digits of
SHA-256): synthesis of the repaired copy ``27615be3``, start's final DEF
``c1c72c3a``, DEF ``a1e9f408``, netlist ``b6e20f08``, GDS ``f6e111ac``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r41`` (``r39``'s layout, before the repairs)
     - ``r46`` (new layout with the repairs)
     - ``r49`` (ECO with the repairs)
   * - power on the workload, standard cells (mW)
     - 89.934, 29.399
     - 90.286, 29.759
     - 89.951, 29.416
   * - clock network, flops, logic (mW)
     - 4.944, 11.585, 12.870
     - 5.090, 11.388, 13.281
     - 4.947, 11.587, 12.882
   * - dictionary, packer, parser (mW)
     - 9.194, 7.433, 2.821
     - 9.560, 7.398, 2.726
     - 9.196, 7.433, 2.823
   * - setup ``func`` SS, TT, FF (ps)
     - +26.0, +119.5, +162.9
     - +42.0, +125.5, +167.6
     - +19.9, +118.7, +163.2
   * - hold ``func`` SS, TT, FF (ps)
     - +16.3, +15.0, +9.4
     - +25.0, +17.5, +8.6
     - +16.4, +15.0, +9.3
   * - hold ``shift`` SS, TT, FF (ps)
     - +23.6, +13.8, +9.4
     - +30.2, +17.5, +8.6
     - +20.0, +11.4, +9.3
   * - hold buffers (um2, share)
     - 271.89, 3.19%
     - 316.23, 3.66%
     - 272.12, 3.19%
   * - SLVT share
     - 2.14%
     - 3.22%
     - 2.23%
   * - ring window (ps)
     - -16.0 to +48.3
     - -10.5 to +47.9
     - -14.6 to +48.6
   * - cells placed, area (um2)
     - 59,725, 8,521.0
     - 61,206, 8,630.0
     - 60,349, 8,601.7

The power against ``r41``, by instance from the two power tables: the two
new step flags take 1.41 and 1.15 uW, the reader's control gate 0.54 uW
more and the writer's clock leaf 0.66 uW more, so about 4 uW stay with the
repairs whatever their logic. The copied cells take 23.2 uW, 19.7 uW of
it in the writer's and the reader's pointer logic, against 13.7 uW for the
508 removed gates, and the cells of the start 4.7 uW more in all. The ECO
therefore stays 17 uW above ``r41`` in all and in the standard cells.

Other figures: insertion at SS 313.6 ps (``sclk``, latest register), skew
25.1 ps in ``func`` and 53.9 ps in ``shift``, clock slew at SS at most
54.9 ps at a clock pin (a macro write gate) and 53.3 ps at a tree pin,
static IR drop 1.34% and 1.19%, starting utilization 53.18%, chains of 633
to 635 flops, spares 494 and 40 ties (0.85% of cell area, farthest control
register 18.68 um), and ``egr_ready`` setup 23.8 ps at SS. Hold buffers by
cause (um2): crossing 4.6, macro pin 36.9, scan path 127.1, other 103.5.

Not done
--------

No release run repeated this sign-off from a fresh clone. The mutant
survivors 6 and 102 have no test and no proof, as in ``r46``.
