r52: release 4.0 with the gate-level ECO, signed off in the checkout
===================================================================

The ECO of run ``r51`` (commit ``b11f826``), signed off with
``make signoff-lp -o signoff-metal`` in the checkout that built it.
Release 3.2's sign-off of the same session (``r49``'s checkout) was not run
again.

Sign-off
--------

::

    FAIL  mutants      1 of 2 items passed, 848 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    OPEN  goals        9 of 10 items passed, 0 s
            fail power_mw: 89.932 (at most 75)
    SIGNOFF FAIL ftc_deep_lp (not signed off): 27 passed; failed: mutants; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: ``equiv`` against the patched netlist, ``rtl``,
the bench on the RTL and both netlists, coverage (99.73% of lines, 99.26%
of branches), frozen against the start with its three removed cells
excepted, the ECO's goals (17 cells added, 3 removed, none resized or
moved, 52 nets rerouted), crossings, slack at SS, TT and FF in both modes,
electrical limits, DRC, LVS and IR drop.

The mutant draw follows the RTL, so the derived step flags drew a new set.
Of 30 mutants of the whole design 25 were caught and 2 proved equivalent;
6 (the ring's reset flag, as in every release since 1.1), 13, 16, 23 and 27
survive. Mutant 16 takes the writer's step flag as ``step_wait`` alone, so
a clear that follows a clear waits a cycle. The pointer is 0 after the
first clear either way, and the dropped-flit count differs only when flits
are refused while both sides are in reset, which no test drives. The
control draw caught 17 of 20. ``signoff/pending`` lists the score, so the
sign-off would be open, not failed, when run again with that row; no test
for the survivors was written in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r49`` (copied cones)
     - ``r52`` (gate patch)
   * - power on the workload, standard cells (mW)
     - 89.951, 29.416
     - 89.932, 29.396
   * - setup ``func`` SS, TT, FF (ps)
     - +19.9, +118.7, +163.2
     - +25.4, +119.5, +162.9
   * - hold ``func`` SS, TT, FF (ps)
     - +16.4, +15.0, +9.3
     - +16.3, +15.0, +9.4
   * - hold ``shift`` SS, TT, FF (ps)
     - +20.0, +11.4, +9.3
     - +23.6, +14.8, +9.4
   * - hold buffers (um2, share)
     - 272.12, 3.19%
     - 271.89, 3.19%
   * - SLVT share, starting utilization
     - 2.23%, 53.18%
     - 2.14%, 53.18%
   * - chains
     - 633 to 635 flops
     - 633 to 634 flops
   * - cells placed, synthesized
     - 60,349, 50,524
     - 60,273, 50,358

Own checks: the scan shift through 16 chains, the four-state reset on the
RTL and the netlist, the targets (every target but the standard cells'
power, which is pending), the spare report, the port windows, the unit and
crossing slacks and the clock slews passed after their bad cases failed.
Clock slew at SS is at most 54.9 ps at a clock pin and 52.8 ps at a tree
pin. Insertion at SS 312.5 ps (``sclk``, latest register), skew 24.9 ps in
``func`` and 52.7 ps in ``shift``, static IR drop 1.34%, and hold buffers
by cause (um2): crossing 4.6, macro pin 36.9, scan path 127.0, other
103.3. The hold buffers are the start's, since the ECO added none.
