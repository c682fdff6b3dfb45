r33: the release run of version 3.2
===================================

Release 3.2 is cut from commit ``daec198``. We cloned that commit into a
new folder beside the checkout, so that the lock was compared, linked
``build/`` to a new empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

One make with two jobs built the six releases and signed them off, each
sign-off after its own layout and the layout that its frozen check reads,
and then compared release 3.2 with release 3.1. It ended with exit 0 after 215 minutes (3:35:11 wall clock). A CI run from
another fresh clone ran beside it from its 8th to its 28th minute.

Memory was sampled every 10 s over the whole machine. The peak was
28.2 GB in the 14th minute, with the CI run going, and 23.4 GB after the
CI run ended (105th minute).

Sign-off
--------

::

    SIGNOFF PASS ftc_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ftc_deep_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

All six reports say ``release: true``, and nothing stood in
``signoff/pending``. The record check of release 3.2 compared its figures
with the row of run ``r32`` and passed. Its frozen check against release
3.1's final DEF: ports, pin order, outline, base layers, clock tree and V4
to M7 unchanged; 0 cells added, removed, moved or resized; 19 nets
rerouted (goal at most 19). ``equiv`` against the 3.2 synthesis and ``rtl``
against the 3.2 sources passed; the bench, coverage (99.73% lines, 99.25%
branches) and mutants (90% and 90%) of the 3.2 copy passed.

Every own check of every release passed after its bad cases had failed.
For release 3.2: the leftover cases failed on release 3.1's RTL as they
must, scan shift through 16 chains, the four-state reset on RTL and
netlist, the targets with 6 bad cases, the views and their check with 2
bad cases, the spare report with 6, the port windows, the crossing slacks,
the unit slacks with its bad case and the clock slews at SS, TT and FF in
both modes with 2 bad cases. The LEF and ``pin_order.csv`` of release 3.2's
views are byte for byte those of release 3.1.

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

Release 3.2's stages, with the route on four threads, repeated the
checkout's files of ``r31`` exactly.

Against release 3.1
-------------------

Both columns come from this run.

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
     - +24.363 / +16.206 / +7.175 ps
     - the same
   * - hold ``shift`` SS / TT / FF
     - +25.480 / +13.701 / +7.175 ps
     - +25.058 / +13.301 / +7.175 ps
   * - TT hold check, ``func`` and ``shift``
     - +16.2, +13.7 ps
     - +16.2, +13.3 ps
   * - clock slew at TT (sign-off, clock pins)
     - 29.0 ps
     - 29.0 ps
   * - IR drop
     - 1.64%
     - 1.64%
   * - power
     - 97.821 mW
     - 97.821 mW
   * - crossing ``u_ring.cmd_toggle`` to ``u_counters.toggle_sync`` (750 ps bound)
     - 550.6 ps
     - 543.5 ps
   * - crossing ``u_ring.cmd_apply`` and settings to the core (750 ps)
     - 225.5 ps
     - 225.2 ps
   * - crossing of the snapshot to ``u_ring.ring_out_data`` (600 ps), least
     - 202.5 ps
     - 202.5 ps
   * - other crossings
     - 488.6, 374.8, 500.5, 541.0, 405.0, 644.1, 358.9 ps
     - the same
   * - windows: ring, trace writer, front end
     - -10.4..+47.8, -72.3..+28.5, -15.7..+244.8 ps
     - -10.4..+47.7, -72.3..+28.5, -15.7..+244.8 ps
   * - worst setup at SS per unit: command in and out, ring, counters,
       writer, reader, egress in and out
     - 179.0, 150.6, 202.5, 93.4, 155.7, 13.4, 55.7, 108.1 ps
     - 179.0, 150.5, 202.5, 93.4, 155.7, 13.4, 55.7, 108.1 ps

Paths through the changed nets on ``rclk`` (``make metal-net-slacks``,
worst path through each net, in ps):

.. list-table::
   :header-rows: 1

   * - Net
     - setup SS, 3.1
     - setup SS, 3.2
     - hold FF, 3.1
     - hold FF, 3.2
   * - ``_007349_``, ``_019134_`` (core in reset)
     - 9482.8
     - 9449.7
     - 23.6, 68.9
     - 26.4, 79.5
   * - ``_010113_`` (armed)
     - 9565.4
     - 9545.7
     - 18.9
     - 24.1
   * - ``_019135_`` (acknowledge)
     - 9259.7
     - 9264.9
     - 54.1
     - 94.7
   * - ``_019407_`` (toggle)
     - 550.6
     - 543.5
     - 93.5
     - 55.9
   * - ``_019409_`` (held)
     - 9531.0
     - 9520.5
     - 65.8
     - 67.4
   * - ``_019775_``, ``_019776_`` (own start)
     - 9306.0
     - 9296.3
     - 51.4, 51.4
     - 57.4, 99.1
   * - ``_019783_``, ``_019889_``, ``_019907_`` (decodes)
     - 5352.8, 5344.1, 5417.8
     - 5345.2, 5306.8, 5418.5
     - 49.2, 72.8, 86.3
     - 53.2, 75.6, 86.9
   * - ``_019905_`` (bit 0 read data)
     - 239.2
     - 245.5
     - 94.7
     - 92.9
   * - ``_033218_`` (inverted ring reset)
     - 9421.1
     - 9417.2
     - 132.8
     - 126.7
   * - new nets (``bit1_off``, ``held_waits``, ``not_id``,
       ``own_transfer_d``)
     - 
     - 5401.8, 9520.5, 5450.7, 9447.3
     - 
     - 91.9, 93.8, 75.6, 57.4
   * - snapshot crossing into ``ring_out_data[0]``, ``[1]`` (600 ps bound)
     - 239.2, 267.1
     - 245.5, 266.9
     - no hold path
     - no hold path

Every slack through a changed net stays positive with a large margin; the
least hold is 24.1 ps (``armed`` into a scan input). Bit 0's crossing gained
6.3 ps, because its read term lost the ``ID`` input that the AO332's A3 now
takes; bit 1's moved by 0.2 ps.

Every figure repeats within 1 ps and 0.1 mW except on a path through a
changed net: the toggle crossing into the counters, 7.1 ps less, because
the toggle's net ``_019407_`` now also feeds the toggle's own AO32 in the
ring node and was routed again. It keeps 543.5 ps against its 750 ps bound.
The ``shift`` holds at SS and TT, 0.42 and 0.40 ps less on
``ring_in_data[11]``, are under 1 ps; their cause was not traced.

The worst setup into the command transfer at SS was 179.0 ps for both 3.1
and 3.2 in this run, as in ``r29``; the 179.8 ps of ``r26`` did not come
back.
