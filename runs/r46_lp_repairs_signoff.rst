r46: release 4.0 laid out again and signed off with its reset repairs
=====================================================================

Release 4.0 with the repairs of run ``r45`` was built from its synthesis
to GDS in the checkout at commit ``74b2cb8`` (eight threads), and signed
off with ``make signoff-lp -o signoff-metal SIGNOFF_FLAGS=--record``.
Release 3.2's sign-off, which the power split and the frozen check read,
had passed just before from the same build (``SIGNOFF PASS ftc_deep_metal:
30 passed``), with every own check.

The layout
----------

Synthesis gives 50,524 cells (sign-off's count), 171 more than the first
4.0 netlist. The snapshot registers lose their reset, the ring node gains
the core reset term on its read and the status gate's new enable, and each
pointer end gains one flop. Placement, the trees and routing ran with the
settings of run ``r39``. Global route overflowed one edge before repair and
none after, as in ``r37``.

The spare stage failed at first. Its tie route on M2 and M3 left three
end-of-line violations on M2 between the ring cluster's two tie nets, at
the pins of one OA332 spare whose inputs were split between the two ties.
Two more router calls from the same wires kept all three. Release 4.0's
spare placement now joins all inputs of a spare to one tie
(``SPARE_TIE_PER_CELL``), and the tie routes are clean. Release 3.1 keeps
its own assignment, which also splits three spares, and its stage ran
again with an unchanged result.

Sign-off
--------

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 90.286 (at most 75) [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ftc_deep_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passed but the power goal, which ``signoff/pending`` lists.
The mutant draw on the repaired RTL caught 26 of 30 and 17 of 20 (the
sign-off proved two and one of the others equivalent), and coverage was
99.74% of lines and 99.26% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r41`` (before the repairs)
     - ``r46``
   * - setup ``func`` SS, TT, FF (ps)
     - +26.0, +119.5, +162.9
     - +42.0, +125.5, +167.6
   * - hold ``func`` SS, TT, FF (ps)
     - +16.3, +15.0, +9.4
     - +25.0, +17.5, +8.6
   * - hold ``shift`` SS, TT, FF (ps)
     - +23.6, +13.8, +9.4
     - +30.2, +17.5, +8.6
   * - ``egr_ready`` setup at SS (ps)
     - 24.6
     - 31.6
   * - ring window (ps)
     - -16.0 to +48.3
     - -10.5 to +47.9
   * - power on the workload, standard cells (mW)
     - 89.93, 29.40
     - 90.29, 29.76
   * - cells after routing, area (um2)
     - 59,725, 8,521.0
     - 61,206, 8,630.0
   * - hold buffers (um2, share)
     - 271.89, 3.19%
     - 316.23, 3.66%
   * - SLVT share
     - 2.14%
     - 3.22%
   * - starting utilization
     - 53.18%
     - 53.27%
   * - insertion at SS, latest register, ``sclk`` (ps)
     - 312.5
     - 307.7
   * - skew ``func`` (``cclk``, ``fclk``, ``rclk``) and ``shift`` (ps)
     - 24.9, 11.9, 4.0, 52.7
     - 23.5, 14.0, 6.3, 47.5
   * - IR drop VDD, VSS
     - 1.34%, 1.19%
     - 1.34%, 1.19%
   * - spares, share, farthest register
     - 494 and 40 ties, 0.85%, 18.68 um
     - 468 and 39 ties, 0.80%, 17.55 um

Hold buffers by cause (um2): crossing 4.52, macro pin 40.18, scan path
147.02, other 124.50, of which 71.06 at the egress outputs and 39.79 at the
ingress inputs.

H4, the crossing constraint
---------------------------

On this layout at SS, with release 4.0's constraints, the crossing report
lists ``u_counters.settings_wanted`` with the held command and settings
(bound 750 ps, worst arrival 500.3 ps, slack 249.7 ps). A scratch timing
run of the same layout with ``RELEASE`` unset, the constraints of 3.2,
timed ``u_ring.cmd_apply`` to ``u_counters.settings_wanted`` as a
synchronous path from an ``rclk`` edge at 830,000 ps to a ``cclk`` edge at
830,501 ps, with clock latencies (slack 34.5 ps), and checked hold on it.
With ``RELEASE`` at 4.0 the same path is bounded at 750 ps without
latencies (arrival 374.5 ps, slack 350.2 ps), and no hold check starts at
``u_ring.cmd_apply``.

Own checks
----------

In the same make, after the sign-off::

    SCAN SHIFT PASS: 16 chains, 834 edges
    reset-x rtl: pass
    reset-x netlist: pass
    standard_cell_power_mw                 29.759         <=26.9 fail (pending)
    check-targets: 7 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    spare-report: 5 bad cases failed as they must
    0 faults
    unit-slacks: the bad case failed as it must
    clock-slews: the bad case failed as it must
    clock-slews: the tree bad case failed as it must
    lp-power: the bad case failed as it must

Every own check passed but the standard cells' power, which
``signoff/pending`` lists. Chains hold 633 to 634 flops. The clock slew at
SS is at most 40.3 ps at a clock pin (the read gate of macro 0) and
57.0 ps at a tree pin, none over 60 ps in either mode at any corner. The
LEF and ``pin_order.csv`` of the views are byte-equal to release 3.2's, and
the hand-off constraints of ``func`` carry the new crossing bound, which
release 3.2's do not. Checksums (first eight hex digits of SHA-256):
synthesis ``27615be3``, DEF ``5f7fb8aa``, netlist ``0219c7c7``, GDS
``cd771ff8``.

Mean register arrival at SS, TT and FF (ps), from the clock arrival
report: ``cclk`` 257.1, 191.4, 154.9; ``fclk`` 257.0, 191.9, 155.5;
``rclk`` 250.6, 185.4, 148.2. Each lies within 1.5 ps of release 3.2's,
where the first 4.0 layout moved the ``rclk`` mean by up to 13.5 ps.

Power
-----

From the sign-off's workload run at TT, split by ``scripts/power_split.py``
(mW):

.. list-table::
   :header-rows: 1

   * - Unit and class
     - ``r41``
     - ``r46``
   * - total
     - 89.934
     - 90.286
   * - macros, with the 20.0 mW adder
     - 60.535
     - 60.527
   * - standard cells
     - 29.399
     - 29.759
   * - clock network
     - 4.944
     - 5.090
   * - flops
     - 11.585
     - 11.388
   * - combinational
     - 12.870
     - 13.281
   * - dictionary
     - 9.194
     - 9.560
   * - packer
     - 7.433
     - 7.398
   * - parser
     - 2.821
     - 2.726

The dictionary, whose RTL the repairs do not touch, takes 0.37 mW more,
and its flops and logic were placed and routed anew; the cause of the
difference was not traced further. The macros' clock pins take 39.226 mW
in both, with 8,387 read and 8,387 write edges per macro.

Mutant proofs
-------------

``make lp-mutant-proofs`` on the repaired copy first failed its ingress
job at the first step::

    FAIL ingress: FAIL, expected PASS; see .../mutant_proofs/ingress/sby.log

The proof starts both copies of ``ftc_ingress`` with equal registers, and
its list lacked the new ``stepped`` flop, so the two copies could start
apart. Release 4.0's own harness patch (``lp/mutant_proofs.patch``) adds it.
With it, at commit ``4e296bf``, all 16 jobs ran as expected (the ingress,
egress, packer 26, 91 and 104, buffer, dictionary and packer 13 proofs
pass, and each bad case fails) in about 80 minutes::

    16 passed, 0 failed

The survivors 13, 22, 26, 92 and 105 of the repaired draw are the ones
these proofs cover (22 is the ingress job's mutant, 105 the packer 104
job's).

Not done
--------

No release run repeated this sign-off from a fresh clone. The mutant
survivors 6 and 102 of the repaired RTL have no test that sees them and no
proof.
