r32: sign-off of release 3.2 in the checkout
============================================

The layout of ``1fd1646`` (run ``r31``'s final edit) was signed off by
``make signoff-metal SIGNOFF_FLAGS=--record THREADS=8``, with every own
check of release 3.1 on the new layout. The testbench patch of that
commit's sources was still the first form of run ``r30``, whose leftover
setup check expects the toggle chase, so the four checks that run the bench
failed there. They ran again on the reworked testbench of ``7feea3f`` with
``--only bench,coverage,mutants,gatesim --record``, and passed. The checks
of this run therefore stand in two sign-off runs on one layout; run ``r33``
signs release 3.2 off in one run from a fresh clone.

Sign-off
--------

::

    PASS  frozen       11 of 11 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  rtl          6 of 6 items passed, 855 s
    PASS  slack        36 of 36 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ftc_deep_metal (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
        fail run/test=reset_rclk: BENCH FAIL [F4 setup] at 82018.635 ns: no ring reset in cycle 0 of
        the software transfer left a transfer that a command met for certain ...

    PASS  bench        18 of 18 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 106 s
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL ftc_deep_metal (not signed off): 4 passed; not applicable: record

The frozen check against release 3.1's final DEF: ``ports``, ``pin_order``,
``outline``, ``base_layers``, ``clock_tree`` and each of V4, M5, V5, M6, V6
and M7 with 0 changes; cells added, removed, resized and moved 0; nets
rerouted 19, the nets of the edit list. No entry under ``except`` was
needed.

Own checks
----------

All passed, after their bad cases had failed with their own messages:
``metal-cases`` (the leftover cases on release 3.1's RTL, run by hand in
the checkout because the target was added during the run), scan shift (16
chains, 834 edges), the four-state reset on RTL and netlist, the targets
with 6 bad cases, the views and their check with 2 bad cases (largest
difference 0.6 ps, tolerance 2.0 ps; 1,209 LEF pins agree with the pin
order and the DEF), the spare report with 6 bad cases, the port windows,
the crossing slacks, the unit slacks with its bad case and the clock slews
at SS, TT and FF in both modes with 2 bad cases.

Spare report: 481 spares, 4 used by ``eco/metal/edits.tsv``; 33 of 33
clusters complete as built and 32 with the spares left (the ring node's
cluster is short of a NAND2, an INV and an AOI21). Reach as built, in um:
command 12.10, ring 13.23, counters 16.94, writer 19.81, reader 8.53,
egress 18.79 (all within 20). Over the spares left, not checked: command
15.55, ring 13.72, others unchanged. Spare leakage 78.593 nW at TT against
78.625 nW in 3.1, because the used spares' inputs now sit at other states.

Against release 3.1
-------------------

Release 3.1 is run ``r29``'s row (``r26``'s figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
   * - setup ``func`` SS / TT / FF
     - +13.357 / +122.095 / +168.173 ps
     - the same
   * - setup ``shift`` SS / TT / FF
     - +775.8 / +815.1 / +839.7 ps
     - the same
   * - hold ``func`` SS / TT / FF
     - +24.4 / +16.2 / +7.175 ps
     - the same
   * - hold ``shift`` SS / TT / FF
     - +25.480 / +13.701 / +7.175 ps
     - +25.058 / +13.301 / +7.175 ps
   * - windows: trace writer, front end, ring
     - -72.3..+28.5, -15.7..+244.8, -10.4..+47.8 ps
     - -72.3..+28.5, -15.7..+244.8, -10.4..+47.7 ps
   * - ``egr_ready`` setup, egress setup
     - 34.9, 95.1 ps
     - the same
   * - crossings: least slack (600 ps bound)
     - 202.5 ps
     - 202.5 ps (the other crossings are compared in ``r33``)
   * - hold buffers: crossing, macro pin, scan path, other (um2)
     - 3.51, 37.35, 158.41, 114.47
     - the same
   * - hold-buffer share, SLVT share (without, with spares)
     - 3.65%, 3.63%; 1.19%, 1.18%
     - the same
   * - insertion SS (latest register) cclk, fclk, rclk, sclk
     - 269.6, 264.6, 254.2, 299.5 ps
     - 269.6, 264.6, 254.4, 299.5 ps
   * - skew ``func`` (cclk, fclk, rclk), ``shift``
     - 24.2, 16.7, 4.7, 50.3 ps
     - the same
   * - clock slew SS, clock pins and tree buffers
     - 38.9, 59.5 ps
     - the same; sign-off's TT clock-pin slew 29.0 ps
   * - IR drop
     - 1.64%
     - 1.64%
   * - power total (macro, clock, leakage)
     - 97.821 (67.898, 4.988, 1.0593) mW
     - 97.821 (67.898, 4.988, 1.0593) mW
   * - worst setup at SS per unit: command, ring, counters, writer, reader,
       egress in and out
     - 179.0, 202.5, 93.4, 155.7, 13.4, 55.7 and 108.1 ps (``r29``)
     - the same

Every figure repeats within 1 ps and 0.1 mW. The largest moves are the
``shift`` holds at SS and TT, 0.42 and 0.40 ps less, on the ring input
ports (``ring_in_data[11]``); their cause was not traced. The paths through
the changed nets and the snapshot crossing into ``ring_out_data[1:0]`` of
3.2 at SS are 245.5 and 266.9 ps against the 600 ps bound; run ``r33``
gives both releases side by side.

Incidents
---------

A dry run of ``make signoff`` (``make -n``) in the checkout after this run
still ran the sign-off command, because the recipes that call a sub-make
run under ``-n``. It signed off release 3.0 and began on release 3.2
before it was stopped, and the 3.2 run's folder was emptied; the figures
above were read from its report before that. A stop of the first whole
3.2 sign-off by process name also ended a CI trial's 3.2 function run.
