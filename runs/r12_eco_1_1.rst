r12: the release 1.1 ECO and its first sign-off
===============================================

Release 1.1 adds the loss bit and the automatic apply (review cases S4, S5
and E1 to E4) as a functional ECO on the routed release 1.0 database. The
RTL and testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``. We
ran, on commit ``b220864`` in the checkout::

    make eco THREADS=8
    signoff run signoff/ftc_eco1.toml -j 8
    make eco-cases
    (second make on build/eco) -k own-checks port-windows

``make eco`` rebuilt release 1.0 from synthesis, because the layout calls'
make macro had changed, and the 1.0 synthesis netlist, DEF, netlist and GDS
came out with the sums of ``r10`` and ``r11`` (``539d3cb9...``,
``92b5b3af...``, ``5cb6ca08...``, ``e320933e...``). It then synthesized the
patched copy (49,953 cells, 10,126 registers) and ran the three ECO stages
in 10 minutes altogether.

The ECO
-------

The patch stage copies the fan-in cones of the 23 endpoints in
``eco/endpoints.txt`` (11 new registers, 9 changed registers of which four
are bit 518 of the egress entries, 2 clock-gate enables and 1 macro write
pin) from the patched netlist, and sweeps the 1.0 gates that no longer
drive anything::

    cells_added 204
    cells_removed 24
    cells_resized 0
    cells_moved 0
    nets_rerouted 371
    router_violations 0
    final slack (ps), extracted         setup_ss  setup_ff   hold_ss   hold_ff
    whole block                            100.6     303.9      10.2       8.4
    ECO endpoints                          107.4     435.0      42.8      10.7

The 204 added cells are 185 copied gates, the 11 new scan flops and 9 hold
buffers, less an inverter pair that repair took out. The sign-off command
counts 395 nets routed again, against the stage's 371, which counts by a
hash of each net's wires. Three release cells (``_055558_``,
``rebuffer707``, ``rebuffer1736``) drove nothing already in 1.0 and stay. The new flops went into chains of their own domain;
the chains now hold 632 to 638 flops (0.79%).

A first version of the stage dropped hold at FF to +1.0 ps at
``u_ring.reset_seen/SI``. Four new flops on the ring's status gate loaded
its clock net and delayed the other registers on it, which repair could not
reach under ``dont_touch``. The stage now also frees the data inputs of the
registers on every clock net that gains a flop, which mended it. The same
load moves the ring tree's latest register from 241.4 to 264.4 ps and its
skew from 5.8 to 28.5 ps, within the 350 and 80 ps targets. The status
gate drives its five flops without a buffer, and their clock slew is now
the block's worst, 50.2 ps at TT against the limit of 60 ps. A clock buffer
or a larger gate on that net would restore the margin; the ECO stage leaves
clock nets to the 1.0 tree and does neither.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 360 s
    PASS  rtl          6 of 6 items passed, 451 s
    PASS  equiv        6 of 6 items passed, 497 s
    PASS  bench        18 of 18 items passed, 520 s
    PASS  slack        36 of 36 items passed, 711 s
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ftc_eco1: run once with --record, and commit it
    SIGNOFF FAIL ftc_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed in 28 minutes. The frozen check found no
change to ports, pins, pin order, outline or the placement of any 1.0 cell
besides the 24 listed removals. ``equiv`` proved the ECO netlist equal to
the patched copy's synthesis, and ``rtl`` to the patched RTL. The only
failure is the missing row of the new configuration in
``runs/signoff.csv``, so the run was repeated with ``--record``, on the
same files, in 27 minutes::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ftc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` now holds them
under ``ftc_eco1``.

The own checks on the ECO layout and the patched RTL all passed after
their bad cases failed as they must: the scan shift simulation of the 16
chains (837 edges), the four-state reset simulation of the patched RTL and
of the ECO netlist, the targets, and the views with their check (largest
difference 1.7 ps). ``make eco-cases`` stopped the patch stage on each of
its three bad cases: a copied gate's input moved to another register, a
register clocked by another gate in the patched netlist, and an open input.

Before and after
----------------

Slack in ps, from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r11`` (release 1.0)
     - ``r12`` (ECO)
   * - setup ``func`` SS / TT / FF
     - +107.3 / +245.6 / +304.2
     - +107.2 / +245.5 / +304.6
   * - hold ``func`` SS / TT / FF
     - +9.9 / +10.5 / +6.9
     - +9.9 / +10.5 / +7.6
   * - setup ``shift`` SS / TT / FF
     - +737.4 / +796.2 / +825.4
     - +737.4 / +796.2 / +825.4
   * - hold ``shift`` SS / TT / FF
     - +16.5 / +7.8 / +6.3
     - +17.0 / +8.4 / +6.9
   * - hold buffers, domain crossing
     - 50, 3.21 um2
     - 50, 3.21 um2
   * - hold buffers, macro pin
     - 527, 41.41 um2
     - 527, 41.41 um2
   * - hold buffers, scan path
     - 1,850, 109.01 um2
     - 1,856, 109.36 um2
   * - hold buffers, other
     - 1,476, 94.83 um2
     - 1,479, 95.03 um2
   * - hold buffers, total
     - 248.46 um2, 2.94%
     - 249.01 um2, 2.94%
   * - cells added / removed / resized / moved
     -
     - 204 / 24 / 0 / 0
   * - nets routed again
     -
     - 395 (sign-off), 371 (ECO stage)
   * - chains
     - 632 to 633 flops
     - 632 to 638 flops
   * - insertion at SS, ``cclk`` / ``fclk`` / ``rclk``
     - 251.6 / 245.7 / 241.4 ps
     - 251.9 / 245.9 / 264.4 ps
   * - skew at SS, ``cclk`` / ``fclk`` / ``rclk`` / ``sclk``
     - 25.6 / 18.1 / 5.8 / 33.4 ps
     - 25.4 / 18.1 / 28.5 / 52.1 ps
   * - clock slew, worst pin at TT (limit 60 ps)
     - 27.9 ps
     - 50.2 ps, ``u_ring.held_apply/CLK``
   * - port register skew, ``rclk`` at SS (limit 500 ps)
     - 1.8 ps
     - 25.4 ps, ``u_ring.held_apply/CLK``
   * - IR drop, VDD / VSS
     - 1.657% / 1.679%
     - 1.657% / 1.679%
   * - power, workload at TT
     - 87.73 mW
     - 87.69 mW
   * - standard cells placed, area
     - 59,002, 8,462 um2
     - 59,182, 8,482 um2
   * - coverage, lines / branches
     - 99.7% / 99.1%
     - 99.4% / 98.8%
   * - mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - port windows, ring / trace writer / front end
     - -6.9..+49.1 / -48.7..+24.3 / -9.3..+255.3 ps
     - -7.6..+49.2 / -49.3..+24.3 / -9.3..+255.3 ps

The mutant survivors are the same edits as in 1.0: 6 (1.0's 7), which
changes only ``STATUS.busy`` in a ring reset that overlaps a core reset,
which the interface leaves free; and 23, 26, 92 and 105, which the 1.0
proofs cover on the 1.0 RTL.

What was not run
----------------

The mutant proofs of ``tests/cases/mutants`` were not run on the 1.1 RTL
in this run (see ``r14``). The ECO stage's repair uses estimated parasitics; the figures
above are the sign-off command's, on extracted ones. The buffer macro has a
typical view only, so paths, power and IR drop through it are estimates, as
in 1.0.
