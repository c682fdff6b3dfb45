r11: the release run of version 1.0
===================================

Release 1.0 is cut from commit ``325104a``. We cloned that commit into a
new folder, linked ``build/`` to a new empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make views check-views THREADS=8

``make signoff`` synthesized, built the layout to GDS, ran the whole
sign-off with the release bars, the own checks, the views and their check,
and the port windows. It ended with exit 0 after 2,084 s (35 minutes). The
second call found the views up to date and ran their check again in 107 s,
with exit 0.

Sign-off
--------

::

    PASS  bench        18 of 18 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ftc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The report says ``release: true``, and nothing stood in
``signoff/pending``. The lock check was not applicable in the clone, which
has no locked limits beside it to compare, as in CI. In the checkout it
passed in ``r10``, with the same limits file.

Own checks
----------

::

    scan-shift: the bad case failed as it must
    SCAN SHIFT PASS: 16 chains, 833 edges
    reset-x: the bad case failed as it must
    reset-x rtl: pass
    reset-x netlist: pass
    hold_buffer_area_um2                   248.46       <=676.98 pass
    func_cclk_insertion_ps                  251.6          <=350 pass
    shift_sclk_skew_ps                       33.4           <=80 pass
    chain_balance                          0.0016         <=0.10 pass
    check-targets: 6 bad cases failed as they must
    largest difference 1.4 ps, tolerance 2.0 ps       (func SS)
    largest difference 0.4 ps, tolerance 2.0 ps       (func FF)
    largest difference 1.7 ps, tolerance 2.0 ps       (shift SS)
    largest difference 0.6 ps, tolerance 2.0 ps       (shift FF)
    PINS 1209 pins of ftc.lef (1207 signal) agree with pin_order.csv and final.def; size 197.1 by 98.55 um
    check-views: 2 bad cases failed as they must

The largest difference between a model and the routed design, 1.7 ps, is
the ingress hold slack in ``shift`` at SS. The layout tool's own timing of
the routed design gives the model's value, so the difference lies between
the two timers and not in the model. The bad cases of the view check are a
model written without the derates and a LEF with ``egr_data[0]`` moved by
0.5 um. A model written with the port drivers left in cannot serve as a bad
case: the model writer leaves the drivers out by itself, and such a model
came out equal to one written without them.

The port windows repeated ``r10`` to the tenth of a picosecond (ring
-6.9 to +49.1 ps, trace writer -48.7 to +24.3 ps, front end -9.3 to
+255.3 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r07`` (layout of ``8c355b2``)
     - ``r11`` (release 1.0)
   * - SIGNOFF verdict
     - PASS
     - PASS with the release bars
   * - setup slack, ``func`` SS
     - +107.3 ps
     - +107.3 ps
   * - hold slack, worst (``shift`` FF)
     - +6.3 ps
     - +6.3 ps
   * - TT hold, ``func`` / ``shift``
     - +10.5 / +7.8 ps
     - +10.5 / +7.8 ps
   * - power, workload
     - 87.7 mW
     - 87.7 mW
   * - IR drop
     - 1.68%
     - 1.68%
   * - coverage, lines / branches
     - 99.7% / 99.1%
     - 99.7% / 99.1%
   * - mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - cycles per flit
     - 3.999
     - 3.999
   * - cells after synthesis / placed
     - 50,246 / 59,002
     - 50,246 / 59,002
   * - hold buffers
     - 248 um2, 2.94%
     - 248 um2, 2.94%
   * - views against the routed design
     - not checked
     - within 1.7 ps
   * - bench runs for S4 and S5
     - none
     - in ``test=reset_fclk`` and ``test=reset_cclk``

The netlist, DEF and GDS of the release build carry the SHA-256 sums of
``r10`` (``92b5b3af8b09e590...`` for the DEF, ``e320933e0576b5a0...`` for
the GDS), so the release layout is the one that ``r07``, ``r08`` and
``r10`` signed off.

Not run or not checked
----------------------

- The lock was not compared in the clone (see above).
- The views were checked for timing at the interfaces and for the pins.
  The SPEF and the netlist were not compared with another extraction or
  netlist, and the GDS only by checksum against the earlier builds.
- What ``r07`` lists as estimated or left out holds here too, as do the
  open items of the README.
