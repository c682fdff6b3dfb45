r24: the release run of version 3.0
===================================

Release 3.0 is cut from commit ``4c56111``. We cloned that commit into a new
folder beside the checkout, so that the lock check compares the locked
files, linked ``build/`` to a new empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It built and signed off releases 1.0, 1.1 and 2.0 as run ``r18`` did, and
then applied the patches of ``eco/``, ``grade_1200/`` and ``deep/`` to the
derivative's copy, synthesized it at 833 ps with the 128-word macro, built
it by the whole flow in its own outline, and ran its sign-off with the
release bars, the depth bad case, its own checks, views, view check, port
windows, crossing slacks and the clock slews at every tree pin with their
two bad cases. It ended with exit 0 after 197 minutes, on 8 threads, beside a CI run
for its first 20 minutes.

Sign-off
--------

::

    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 206 s
    PASS  slack        36 of 36 items passed, 406 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_flit=4.801 bench_drain_cycles_per_flit=4 bench_flits_before_refusal=34
             synth_cells=50006 die_area_um2=20068 power_mw=97.82 period_ns=0.833 ...
    SIGNOFF PASS ftc_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four reports say ``release: true``. Beside the locked files the lock
check passed for every configuration, and nothing stood in
``signoff/pending``.

Own checks of release 3.0
-------------------------

::

    deep_depth16: 18 flits before the first refusal on a 16-flit buffer, below the goal of 32, as it must be
    SCAN SHIFT PASS: 16 chains, 834 edges
    reset-x rtl: pass
    reset-x netlist: pass
    starting_utilization                   0.5309   0.525..0.535 pass
    total              4987     313.75   3.65%
    check-targets: 6 bad cases failed as they must
    check-views: 2 bad cases failed as they must
    trace_writer  -72.4 to +28.5 ps, width 100.9 ps
    cclk      600.0      397.5      202.5  u_counters.snap_* -> u_ring.ring_out_data
    clock-slews: the bad case failed as it must
    clock-slews: the tree bad case failed as it must
    func  ss    tree     651 pins, worst  59.5 ps at clkbuf_leaf_2__010711_/A, 0 over 60 ps

Every figure of the derivative's own checks equals run ``r21``'s.

Repeats
-------

Every built file had the sums of the checkout's builds (first eight hex
digits of SHA-256):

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

The figures of every configuration equal those of ``runs/signoff.csv``,
which the record check compared. A fresh clone of the same commit with an
empty HOME passed ``.ci/run`` (10 passed, 0 failed) in 20 minutes, run
beside this one.
