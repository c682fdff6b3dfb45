r13: the release run of version 1.1
===================================

Release 1.1 is cut from commit ``a538be2``. We cloned that commit into a
new folder, linked ``build/`` to a new empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make eco-views THREADS=8

``make signoff`` synthesized release 1.0, built its layout to GDS, and ran
its whole sign-off with the release bars, its own checks, views, view check
and port windows. It then applied the patches of ``eco/`` to a copy,
synthesized it, ran the ECO stages on the 1.0 database, and ran the whole
sign-off of ``signoff/ftc_eco1.toml`` with the release bars, the ECO's bad
cases, and the own checks, views, view check and port windows on the ECO.
It ended with exit 0 after 84 minutes. The second call found the 1.1 views
up to date.

Sign-off
--------

::

    SIGNOFF PASS ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both reports say ``release: true``, and nothing stood in
``signoff/pending``. The lock check was not applicable in the clone, which
has no locked files beside it, as in CI; in the checkout it passed for both
configurations in ``r12``.

Own checks
----------

Release 1.0 repeated ``r11`` line for line. On release 1.1::

    eco-cases: 3 bad cases failed as they must
    scan-shift: the bad case failed as it must
    SCAN SHIFT PASS: 16 chains, 837 edges
    reset-x: the bad case failed as it must
    reset-x rtl: pass
    reset-x netlist: pass
    hold_buffer_area_um2                   249.01       <=678.52 pass
    func_rclk_insertion_ps                  264.4          <=350 pass
    func_rclk_skew_ps                        28.5           <=80 pass
    shift_sclk_skew_ps                       52.1           <=80 pass
    chain_balance                          0.0079         <=0.10 pass
    check-targets: 6 bad cases failed as they must
    largest difference 1.7 ps, tolerance 2.0 ps
    check-views: 2 bad cases failed as they must
    ring          -7.6 to +49.2 ps, width 56.8 ps
    trace_writer  -49.3 to +24.3 ps, width 73.6 ps
    front_end     -9.3 to +255.3 ps, width 264.6 ps

Repeated results
----------------

Every file of both releases came out with the sums of the checkout's
builds, so the figures of ``r11`` and ``r12`` stand for this run:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
   * - synthesis netlist
     - ``539d3cb9dcc2a259...``
     - ``afbc88450bb5bcb6...``
   * - DEF
     - ``92b5b3af8b09e590...``
     - ``ad733777182fc155...``
   * - netlist
     - ``5cb6ca08d4d02547...``
     - ``c4bd0cf8c5a16b64...``
   * - GDS
     - ``e320933e0576b5a0...``
     - ``5c6787f9bd89ba05...``

The sign-off figures of 1.1 equal ``r12``'s: setup +107.2 ps in ``func``
at SS, hold +6.9 ps in ``shift`` at FF, TT hold +10.5 ps in ``func`` and
+8.4 ps in ``shift``, 87.7 mW, 1.68% IR drop, mutants 90% and 90%, lines
99.4% and branches 98.8%.

Not run here
------------

The mutant proofs, which take over an hour and run outside sign-off, and
CI. CI passed on the same commit in a fresh clone with an empty home
folder (6 passed, 16 minutes).
