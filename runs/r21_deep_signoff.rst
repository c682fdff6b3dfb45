r21: sign-off of the 32-flit derivative
=======================================

The layout of run ``r20`` with the north pins' offsets scaled to the core's
width, built again from the pin stage (6 minutes), and signed off on the
working tree of ``f42a660``::

    make deep-final THREADS=8
    signoff run signoff/ftc_deep.toml -j 8 --record
    make deep-own-checks deep-port-windows deep-crossing-slacks \
        deep-clock-slews-cases deep-clock-slews deep-cases

::

    PASS  frozen       2 of 2 items passed, 234 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  bench        18 of 18 items passed
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_flit=4.801 bench_drain_cycles_per_flit=4 bench_flits_before_refusal=34
             synth_cells=50006 die_area_um2=20068 power_mw=97.82 period_ns=0.833 setup_slack_ns=0.013347
    SIGNOFF PASS ftc_deep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off took 22 minutes and every own check passed after its bad cases
failed: scan shift through all 16 chains, the four-state reset of the RTL
and the routed netlist, the targets with their six bad cases, the views and
their check with two bad cases, the port windows, the crossing slacks, the
clock slews at every tree pin with two bad cases (a weakened gate driver and
a weakened trunk buffer), and the depth figure on a 16-flit buffer (18). The
frozen check found release 2.0's ports and pin order. The sign-off timer's
effective constraints apply the 10% derate to the 128-word macro in both
modes::

    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
    set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

The worst setup path is new: the read pointer's update, from ``rd_gray[5]``
through the Gray decode, the distance compare and the increment to
``rd_gray[0]``, 17 gates, +13.3 ps at SS. The mutant check left 6, 13, 23,
27, 92 and 104 (86.7% and 90%); 13 is new with the deeper buffer.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``r16``)
     - Release 3.0 (``r21``)
   * - outline
     - die 197.10 x 98.55 um, 349 rows
     - die 200.34 x 100.17 um, 355 rows
   * - starting utilization
     - 52.96%
     - 53.09%
   * - cells after synthesis, placed
     - 50,353, 60,292
     - 50,014, 60,383
   * - setup ``func`` SS, TT, FF
     - +34.6, +118.5, +162.7 ps
     - +13.3, +121.8, +168.2 ps
   * - hold ``func`` SS, TT, FF
     - +25.4, +16.6, +7.7 ps
     - +24.4, +16.2, +7.2 ps
   * - setup ``shift`` SS, TT, FF
     - +783.0, +822.4, +843.3 ps
     - +775.8, +815.1, +839.7 ps
   * - hold ``shift`` SS, TT, FF
     - +26.4, +16.6, +7.7 ps
     - +25.8, +14.7, +7.2 ps
   * - trace writer window
     - -73.4 to +29.1 ps
     - -72.4 to +28.5 ps
   * - front end window
     - -16.1 to +232.0 ps
     - -15.7 to +244.8 ps
   * - ring window
     - -9.9 to +51.0 ps
     - -10.4 to +47.8 ps
   * - least crossing slack
     - 249.7 ps on 600 ps
     - 202.5 ps on 600 ps (snapshot into the ring)
   * - hold buffers: crossing, macro pin, scan, other
     - 3.19, 43.80, 115.71, 120.20 um2
     - 3.51, 37.35, 158.41, 114.47 um2
   * - hold buffers, total
     - 282.9 um2, 3.30%
     - 313.8 um2, 3.65%
   * - SLVT share
     - 2.02%
     - 1.19%
   * - latest register at SS, ``cclk``, ``fclk``, ``rclk``, ``sclk``
     - 252.5, 244.3, 234.1, 283.9 ps
     - 269.6, 264.6, 254.2, 299.5 ps
   * - skew ``func`` (three trees), ``shift``
     - 20.0, 13.9, 5.3, 36.4 ps
     - 24.2, 16.7, 4.7, 50.3 ps
   * - clock slew at SS, clock pins and tree buffers
     - 51.4, 63.5 ps
     - 38.9, 59.5 ps
   * - static IR drop
     - 1.79%
     - 1.64%
   * - power: total, macros, clock, leakage
     - 93.4, 63.87, 4.92, 1.063 mW
     - 97.8, 67.90, 4.99, 1.059 mW
   * - ``flits_before_refusal``
     - 18
     - 34
   * - ``drain_cycles_per_flit``, ``cycles_per_flit``
     - 4.000, 4.801
     - 4.000, 4.801

The scan-path hold buffers grew by 43 um2 with the ``shift`` skew, which the
trunk repeaters raised from 36.4 to 50.3 ps: the three trees' legs balance
to 8 ps, and the repeaters spread each tree's own arrivals. The macro-pin
buffers fell, since the 128-word macro's pins are spread over a longer edge.
No useful skew is used. Every interface edge is at least release 1.1's (ring 7.6 ps, ingress
9.3 ps) and the writer window keeps its [-20, +20] ps floor. The worst tree
buffer input is 0.5 ps under the limit.

Judged after the tree's repair, before routing, as the plan asks: setup
+22.5 ps at SS with propagated clocks (release 2.0: +9.3 ps), hold +10.0 ps
at FF.
