r18: the release run of version 2.0
===================================

Release 2.0 is cut from commit ``7f87aeb``. We cloned that commit into a new
folder beside the checkout, so that the lock check compares the locked
files, linked ``build/`` to a new empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

It synthesized release 1.0, built its layout to GDS and ran its whole
sign-off with the release bars, its own checks, views, view check and port
windows. It then built the release 1.1 ECO on that database and signed it
off the same way, and then applied the patches of ``eco/`` and
``grade_1200/`` to the grade's copy, synthesized it at 833 ps, built it by
the whole flow with ``CCLK_PERIOD=833``, and ran its sign-off with the
release bars, the drain bad case, its own checks, views, view check, port
windows, crossing slacks and clock slews with their bad case. It ended with
exit 0 after 130 minutes.

Sign-off
--------

::

    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: bench_cycles_per_flit=4.801 bench_drain_cycles_per_flit=4 synth_cells=50353 ...
             power_mw=93.363 period_ns=0.833 setup_slack_ns=0.034571 hold_slack_ns=0.007684
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three reports say ``release: true``. Beside the locked files the lock
check passed for every configuration, and nothing stood in
``signoff/pending``.

Own checks of release 2.0
-------------------------

::

    FIGURE drain_cycles_per_flit 4.492
    grade_drain_slow: the workload failed on the drain figure as it must
    scan-shift: the bad case failed as it must
    SCAN SHIFT PASS: 16 chains, 833 edges
    reset-x rtl: pass
    reset-x netlist: pass
    starting_utilization                   0.5296   0.525..0.535 pass
    slvt_share                             0.0202         <=0.28 pass
    hold_buffer_area_um2                   282.90       <=685.24 pass
    shift_sclk_skew_ps                       36.4           <=80 pass
    chain_balance                          0.0016         <=0.10 pass
    check-targets: 6 bad cases failed as they must
    largest difference 2.7 ps, tolerance 2.0 ps   (shift SS, the listed root mux difference)
    check-views: 2 bad cases failed as they must
    trace_writer  -73.4 to +29.1 ps, width 102.5 ps
    clock-slews: the bad case failed as it must
    func  ss    sink   10215 pins, worst  51.4 ps at u_packer.compact_data_gate.u_cell/CLK, 0 over 60 ps

Releases 1.0 and 1.1 repeated ``r13`` line for line in their own checks
and port windows.

Repeated results
----------------

Every built file had the sums of the checkout's builds:

.. list-table::
   :header-rows: 1

   * - File
     - 1.0
     - 1.1
     - 2.0
   * - synthesis netlist
     - ``539d3cb9...``
     - ``afbc8845...``
     - ``963a1b5f...``
   * - final DEF
     - ``92b5b3af...``
     - ``ad733777...``
     - ``73b84d44...``
   * - final netlist
     - ``5cb6ca08...``
     - ``c4bd0cf8...``
     - ``b86cb6aa...``
   * - GDS
     - ``e320933e...``
     - ``5c6787f9...``
     - ``74ef305d...``

Release 1.0 and 1.1 therefore still rebuild to their checksums with the
common constraints and stage scripts, and the grade's sign-off figures are
those of ``r16``. Nothing failed to repeat.

A first release run from commit ``cdb037e`` was stopped after 25 minutes,
while release 1.0's own checks ran (its sign-off had passed), because the
clock slew check of release 2.0 was still to be added.
