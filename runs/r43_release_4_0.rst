r43: release run with release 4.0
=================================

A fresh clone of ``29ae25a`` beside the checkout, so that the lock was
compared, with an empty build folder, ran one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` (two jobs; the sign-off command one at a
time). It took 210 (12,574 s) minutes and at most 25.7 GB (26.2 GB while
the CI run of ``r44`` ran beside it in its first 22 minutes), and exited
with status 2, because release 4.0 fails the release bars on its open item
alone::

    SIGNOFF PASS ftc_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 89.934 (at most 75) [open: 89.9 mW on the workload against at most 75.0 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ftc_deep_lp (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make: *** [Makefile:1024: signoff] Error 2

Releases 1.0 to 3.2 passed with the release bars and every own check
after its bad cases, as in run ``r33``. Release 4.0's sign-off passed 29
checks, its record matched the checkout's figures of run ``r41`` exactly,
and only the power goal failed, which ``signoff/pending`` lists and the
release bars do not let stand open. Its own checks all passed, with the
standard-cell power shown as pending (29.399 mW against 26.9), and the
power split of both releases repeated those of runs ``r33`` and ``r41``
to the last digit.

Checksums
---------

First eight hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesis
     - DEF
     - Netlist
     - GDS
   * - 1.0
     - ``539d3cb9``
     - ``92b5b3af``
     - ``5cb6ca08``
     - ``e320933e``
   * - 1.1
     - ``afbc8845``
     - ``ad733777``
     - ``c4bd0cf8``
     - ``5c6787f9``
   * - 2.0
     - ``963a1b5f``
     - ``73b84d44``
     - ``b86cb6aa``
     - ``74ef305d``
   * - 3.0
     - ``7530ee82``
     - ``86595576``
     - ``3badb6af``
     - ``547bad6c``
   * - 3.1
     - 3.0's
     - ``c4093a7a``
     - ``c7cdc53d``
     - ``b5236fb3``
   * - 3.2
     - ``fc68aaaf``
     - ``d0bdea5d``
     - ``896016fc``
     - ``25b9d34d``
   * - 4.0
     - ``aa53b412``
     - ``c1c72c3a``
     - ``402478f8``
     - ``79f4a496``

Releases 1.0 to 3.2 repeated their checksums. Release 4.0's files equal
the checkout's of run ``r41``. Its LEF and ``pin_order.csv`` are
byte-equal to release 3.2's of the same run. Its views (GDS, netlist, SPEF,
Liberty for ``func`` and ``shift`` at SS and FF, LEF, SDC) came from the
view check, which held the models to the routed design.

Release 4.0 is handed off from this layout, marked as not signed off.
